.. ============================================================================
.. 07_closed_route.rst    Routed layout with the port paths and rules fixed
.. ============================================================================

Run 07: routed layout with timing met in the flow
=================================================

This run took commit e604df9 (range rule, slice data load) through the
whole flow with the die-wide reserved-track blockages, the trunk hook and
the extracted skew check. Synthesis gave 143,676 cells. The core is 314.28
by 157.14 um at 0.630. Global routing left no overflow and detailed routing
no violation. Slack in ps, from the flow's own report at each stage:

=======================  ==========  ==========  ==========  ==========
Stage                    Setup SS    Setup FF    Hold SS     Hold FF
=======================  ==========  ==========  ==========  ==========
placed, ideal clocks     +6.7        n/a         +19.4       n/a
tree, repaired           -8.1        +134.6      +10.7       +3.9
global route, repaired   -3.1        +134.9      +31.4       +10.2
final, extracted         +1.5        +143.5      +29.1       +2.6
=======================  ==========  ==========  ==========  ==========

The port paths of run 06 are gone from the worst endpoints. The worst
setup path now runs inside lane 1, from the multiplier-table read
register into ``u_quantizer.product_slice0``, and loses about 60 ps to
clock skew between its launch and capture registers. With the first
post-route hold margin of 5 ps, four endpoints into lane 0's
inverse-transpose SRAM missed fast-corner hold by 1.1 ps, so the margin
was raised to 10 ps and the run restarted from global route.

The project's checks on this layout:

::

   check_rules    PASS  0 signal and 0 supply shapes on reserved tracks;
                        284 trunk nets on M6/M7, longest pin-access stub 0.224 um
   check_skew     PASS  35.8 ps over 34,330 sinks of clk (83.9 ps with derates)
   check_slvt     PASS  0 %
   check_scan     PASS  8 chains
   check_reset_x  PASS
   check_equiv    PASS  routed netlist equal to the RTL

The whole sign-off run on this layout is run 08.
