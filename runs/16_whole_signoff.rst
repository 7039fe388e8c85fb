.. ============================================================================
.. 16_whole_signoff.rst    Whole sign-off run of release 1.1
.. ============================================================================

Run 16: whole sign-off run of release 1.1
=========================================

``make signoff RECORD=1`` ran from a fresh clone of commit b4457db, with the
build folder linked to an empty folder under /var/cache. It rebuilt every
stage from synthesis to the GDS, the picture and the hand-off views (6.5
minutes), ran the sign-off command with four cores (64 minutes) and the
project checks (4 minutes), 75 minutes in all. The layout is byte for byte
that of run 15, which a second build from a fresh clone had already given,
so the views built here equal the committed ones. The run wrote
runs/signoff.csv.

Verdict
-------

The sign-off command passed. Its lines, shortened, were as follows.

::

   PASS  lock, size, structure, design, placement, crossings, grid, lvs, equiv
   PASS  rebuilt      3 of 3 items passed (abstract and both timing models)
   PASS  electrical, parasitics, corners, exceptions, constrained, clocks, sdc
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage, bench (16 of 16), rtl, macros, routing, goals
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed, survivor 100 (lane gate enable)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: power_mw=184.85 setup_slack_ns=0.012939 hold_slack_ns=0.008939
            throughput_gsample_per_s=11.283 synth_cells=1.4301e+05
   SIGNOFF PASS organetto_tq: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

Every project check passed: the spread of ``clk`` 49.9 ps without the
derates over 34,299 sinks, the 31 SRAM clock pins through their gates among
them, SLVT 0% of 160,795 cells, the rules check (308 of 1,466 clock nets
above the leaves, none off M6 and M7), scan shift through the 8 chains, the
four-state reset, the equivalence of the final netlist with the RTL, the
lane clocks, and the SRAM gate check (19 gated and 12 ungated pins, no
enabled cycle with a closed gate in the workload and commit runs).

The figures of release 1.0 (run 12) and release 1.1 are compared in the
following table.

=============================  ==============  ==============
Figure                         run 12          run 16
=============================  ==============  ==============
setup, func, SS (ps)           +15.1           +12.9
hold, func, FF (ps)            +7.4            +8.9
hold, func, SS (ps)            +23.1           +24.6
setup, shift, SS (ps)          +436.1          +428.5
clk spread, no derates (ps)    34.9            49.9
static drop, VDD               1.19%           1.04%
static drop, VSS               1.50%           1.27%
power at the workload (mW)     220.2           184.9
synthesized cells (sign-off)   143,657         143,013
placed cells                   160,901         160,795
cell area (um2)                25,784          25,701
control mutants caught         19 of 20        19 of 20
DRC markers not judged         63,714          62,279
=============================  ==============  ==============

The drop fell with the SRAM clock-pin power, which the drop analysis takes
from the same power step. The one surviving mutant is the lane gate's
enable stuck at 1, as in run 12. It costs power only, and the project's lane
clock check fails on it.

Not run
-------

The sign-off DRC ran on 109 of the die's 544 windows, and its 62,279
markers in 15 rules that stock blocks break too were not judged. The
equivalence of RTL and netlist is not a full proof: 1,572 of 107,806 compare
points rest on 20,000 random cycles. The release bars were not applied in
this run (run 17).
