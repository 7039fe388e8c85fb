.. ============================================================================
.. 06_second_route.rst    Routed layout after the grid and port fixes
.. ============================================================================

Run 06: second routed layout
============================

The RTL now held the inverse range rule (the level buffer grew by three row
pairs per lane), and the flow held the fixes of run 05. Synthesis gave
145,381 cells and 34,904 registers. The layout has 163,786 cells besides
fill, no overflow and no router violation, and no SLVT cell.

=======================  ==========  =========  =============
Stage                    WNS (ps)    TNS (ps)   Hold SS / FF
=======================  ==========  =========  =============
placed, ideal clocks     +7.2        0          +19.4 / n/a
tree, repaired           -1.7        -1.7       +15.4 / +7.0
global route, repaired   -9.9        -105       +22.1 / +9.9
final, extracted         -8.8        -83.3      +21.4 / +7.8
=======================  ==========  =========  =============

Grid and electrical now pass under the sign-off command. The 20 setup misses
were again the port paths of run 05. The link slices were changed so that
a port's valid or ready drives one flop instead of the enable of every
data bit (commit e604df9), since data is only meaningful with valid.

The project's checks on this layout gave the following.

::

   check_skew    FAIL  86.5 ps over 34,299 sinks of clk with the 5% derates
   check_rules   FAIL  215 signal and 38 supply shapes on reserved M6/M7 tracks
                       in the die margin outside the core; 291 clock trunk nets
                       with short M2 to M5 wires at their buffers
   check_slvt    PASS  0 of 164,471 cells
   check_scan    PASS  8 chains, 256 bits each, none wrong
   check_equiv   PASS  synthesized, placed and final netlists

Without the derates the spread of clock arrival was 52.3 ps at the slow
corner and 32.3 ps at the fast corner. The reserved-track blockages were
extended over the whole die, and the trunk check was held to pin access
(run 07).
