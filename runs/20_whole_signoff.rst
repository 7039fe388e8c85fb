.. ============================================================================
.. 20_whole_signoff.rst    Whole sign-off run of release 1.2
.. ============================================================================

Run 20: whole sign-off run of release 1.2
=========================================

``make signoff RECORD=1`` ran from a fresh clone of commit ba2c573, with the
build folder linked to an empty folder under /var/cache. It rebuilt the
release 1.1 layout from synthesis to the GDS, applied the ECO and its
repair, and built the ECO's GDS, picture and hand-off views (11 minutes),
ran the sign-off command with four cores on the ECO configuration (73
minutes) and the project checks on the ECO layout (4 minutes), 88 minutes
in all. The release 1.1 final DEF has the MD5 sum
9404d8ef40bcaa8155765de2a4749aec, and the ECO final DEF
ea2f37e28988c50d1e9d51d5fc200565, those of run 19, so the views built here
equal the committed ones. The run wrote the 20 figures of
``organetto_tq_eco`` into runs/signoff.csv beside those of release 1.1
(commit bcc94fe).

The clone lay under /var/cache, where no locked files lie beside it, so the
lock check had nothing to compare and reads N/A. The release run (run 21)
runs from a clone beside the locked files.

Verdict
-------

The sign-off command passed. Its lines, shortened, were as follows.

::

   N/A   lock         (no locked files beside the clone, so nothing was compared)
   PASS  rebuilt      3 of 3 items passed (abstract and both timing models)
   PASS  size, structure, grid, design, placement, lvs, crossings
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 5565 changes
           note: clock_tree: frozen.except allows 175 changes
   PASS  electrical, parasitics, corners, exceptions, constrained, clocks, sdc
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage, bench (16 of 16), rtl (7 of 7), macros, routing
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 109 of the die's 544 windows
           note: 62803 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, survivor 101 (lane gate enable)
   PASS  goals        10 of 10 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: power_mw=185.4 setup_slack_ns=0.008701 hold_slack_ns=0.00581
            throughput_gsample_per_s=11.283 synth_cells=1.4497e+05
            wire_length_um=9.4861e+05
   SIGNOFF PASS organetto_tq_eco: 29 passed; not applicable: lock, antenna,
   levels, faults, record

The goals of the ECO configuration were met: 0 cells moved, 6,033 cells
added against at most 8,000, and 185.40 mW against at most 186.7 mW. The
command also counted 5,565 cells removed, 682 resized and 15,516 nets
rerouted.

Every project check passed on the ECO layout: the floorplan targets, the
release 1.1 testbench in its 12 runs on the patched RTL, the SLVT share
(2,123 of 161,263 cells, 1.32%), the spread of ``clk`` (50.1 ps without
the derates over 34,469 sinks, the SRAM clock pins from 305.9 to 356.0 ps),
the clock-path slew check (the constraints set no limit), the rules check
(308 of 1,466 clock nets above the leaves, none off M6 and M7), scan shift
through the 8 chains (4,896, 4,942, 5,004, 4,902, 4,896, 4,896, 4,900 and
639 flops, each uninverted), the four-state reset, the equivalence of the
ECO netlist with the patched RTL, the lane clocks, and the SRAM gates (19
gated and 12 ungated pins, no enabled cycle with a closed gate in the
workload and commit runs).

Timing
------

The worst setup path at the slow corner, +8.7 ps, runs from
``block_shift[0]`` of lane 0's input stage into the dequantizer's
``sum_reduced[1][28]``. The worst path through the slice-0 sum, +10.3 ps,
runs from ``beat_magnitude[7]`` of lane 1's column stage into
``product_slice0[1][23]``, and the worst path into the offset registers,
+19.1 ps, from the beat counter ``beat_index[3]`` of lane 0. The slacks of
each mode and corner are given below, in ps.

=========  ======  ======  ======
Mode       Corner  Setup   Hold
=========  ======  ======  ======
func       SS      +8.7    +17.9
func       TT      +127.1  +11.6
func       FF      +161.7  +5.8
shift      SS      +423.6  +17.9
shift      TT      +523.9  +11.6
shift      FF      +577.0  +5.8
=========  ======  ======  ======

Against release 1.1
-------------------

The figures of release 1.1 (run 16) and release 1.2 are compared in the
following table.

=============================  ==============  ==============
Figure                         run 16          run 20
=============================  ==============  ==============
setup, func, SS (ps)           +12.9           +8.7
hold, func, FF (ps)            +8.9            +5.8
hold, func, SS (ps)            +24.6           +17.9
setup, shift, SS (ps)          +428.5          +423.6
clk spread, no derates (ps)    49.9            50.1
static drop, VDD               1.04%           1.04%
static drop, VSS               1.27%           1.27%
power at the workload (mW)     184.85          185.40
synthesized cells (sign-off)   143,013         144,967
placed cells                   160,795         161,263
cell area (um2)                25,701          25,789
wire length (um)               928,619         948,614
control mutants caught         19 of 20        19 of 20
DRC markers not judged         62,279          62,803
=============================  ==============  ==============

The power by part is given in the specification, section 1.6, and in the
integration notes, section 7. The one surviving mutant is the lane gate's
enable stuck at 1, as in releases 1.0 and 1.1. It costs power only, and the
project's lane clock check fails on it.

Not run
-------

The lock was not compared (see above). The sign-off DRC ran on 109 of the
die's 544 windows, and its 62,803 markers in 15 rules that stock blocks break
too were not judged. The equivalence of RTL and netlist is not a full proof:
1,589 of 108,331 compare points rest on 20,000 random cycles. The spread of
``clk`` at the fast corner and of ``ring_clk`` was not measured by the
project's check. The release bars were not applied in this run (run 21).
