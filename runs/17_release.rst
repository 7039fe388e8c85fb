.. ============================================================================
.. 17_release.rst    Release run of release 1.1
.. ============================================================================

Run 17: release run of release 1.1
==================================

``make signoff_run RELEASE=1`` ran the sign-off command with the release
bars, and then every project check, on the layout of run 16, in the same
checkout brought up to commit 3e6e894, which adds the record that run 16
wrote. Between commit b4457db and this one only the run records, the
documents, the tools notes and the SRAM clock table of ``make sram_clocks``
changed, and none of them is an input of the flow or of sign-off. The run
took 72 minutes with four cores.

Verdict
-------

The sign-off command passed with the release bars, and every project check
passed. Its lines, shortened, were as follows.

::

   PASS  lock, rebuilt (3 of 3), size, structure, design, placement, crossings
   PASS  equiv, lvs, grid, coverage, electrical, parasitics, corners, bench
   PASS  slack        42 of 42 items passed
   PASS  rtl, macros, exceptions, constrained, clocks, sdc, power, routing, ir
   PASS  gatesim, drc, mutants, goals
   PASS  record       22 of 22 items passed
   figures: power_mw=184.85 setup_slack_ns=0.012939 hold_slack_ns=0.008939
            throughput_gsample_per_s=11.283 synth_cells=1.4301e+05
   SIGNOFF PASS organetto_tq: 30 passed; not applicable: frozen, antenna,
   levels, faults

Every figure equalled its record in runs/signoff.csv, for example
``power_mw pass 184.85, recorded as 184.85 (within 3.7)``, except the
throughput, 11.283 against a recorded 11.284 Gsample/s, which rounding
gives. The project checks gave the figures of run 16: spread of ``clk``
49.9 ps, SLVT 0%, the rules, scan shift through the 8 chains, the four-state
reset, equivalence, the lane clocks and the SRAM gates.

=============================  ==============  ==============
Figure                         run 13 (1.0)    run 17 (1.1)
=============================  ==============  ==============
verdict                        PASS, 30        PASS, 30
setup, func, SS (ps)           +15.1           +12.9
hold, func, FF (ps)            +7.4            +8.9
power at the workload (mW)     220.2           184.9
static drop, VSS               1.50%           1.27%
=============================  ==============  ==============

Not run
-------

As in run 16, the DRC deck ran on 109 of 544 windows (62,279 markers in 15
rules that stock blocks break too were not judged), and 1,572 of 107,806
compare points of the RTL equivalence rest on random cycles.
