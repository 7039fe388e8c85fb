.. ============================================================================
.. 13_release.rst    Release run on the layout of run 12
.. ============================================================================

Run 13: release run
===================

``make signoff_run RELEASE=1`` ran the sign-off command with ``--release``
and then every project check on the layout, GDS, netlists and views that run
12 built, in the same checkout brought up to commit 8e2c3e1. That commit adds
the hold sweep and the idle commits of the commit run, the lane clock check
and the corrected sink count of the skew check to what run 12 judged, and
changes nothing of the layout. The release bars leave nothing open, and the
record check compared the run's figures with runs/signoff.csv of run 12. The
run took 67 minutes with four cores.

Verdict
-------

The sign-off command passed the release bars. Its lines, shortened, were as
follows.

::

   PASS  lock, rebuilt, size, structure, design, grid, crossings, placement
   PASS  lvs, equiv, parasitics, electrical, corners, coverage
   PASS  slack        42 of 42 items passed
   PASS  power, ir, bench (16 of 16), macros, exceptions, constrained, clocks
   PASS  sdc, rtl, routing, goals
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed, survivor 100 (lane gate enable)
   PASS  record       22 of 22 items passed
   SIGNOFF PASS organetto_tq: 30 passed; not applicable: frozen, antenna,
   levels, faults

Every figure equals run 12's (setup +15.1 ps, hold +7.4 ps, 220.2 mW,
11.283 Gsample/s), so the record check passed with no difference. The
mutant check drew 50 mutants from the same RTL as in run 12, under the same
numbers. Mutant 0, the settle counter, a survivor there, is caught by the
idle commits, so 30 of 30 general and 19 of 20 control mutants are caught
(44 by a failing run and 5 by a hang).

Every project check passed: clock spread 34.9 ps over 34,299 sinks, SLVT
0%, the rules, scan shift, four-state reset, equivalence, the clock-slew
check, and the lane clock check, whose workload and commit runs saw every
lane's clock stopped when idle and woken by its next block.

Not run
-------

As in run 12, faults, antenna and levels did not apply, and the DRC deck
ran on a sample of the die's windows. The flow was not rebuilt: the layout is
run 12's, which a whole ``make signoff`` rebuilds within the record's
tolerance.
