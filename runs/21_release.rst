.. ============================================================================
.. 21_release.rst    Release run of release 1.2
.. ============================================================================

Run 21: release run of release 1.2
==================================

``make signoff_run RELEASE=1 SIGNOFF_CORES=8`` ran the sign-off command on
the ECO configuration with the release bars, and then every project check,
on the layout of run 20. It ran in a fresh clone of commit b3e6016 placed
beside the locked files, so the lock was compared, with build/ linked to the
build folder of run 20. Between commit ba2c573 and this one only the run
records, the figures of run 20 in runs/signoff.csv, the model's tests, the
tools notes and the power table's choice of limits file changed, and none
of them is an input of the flow or of sign-off. The sign-off command took
41 minutes with eight cores, and the whole run 50 minutes.

Verdict
-------

The sign-off command passed with the release bars, and every project check
passed. Its lines, shortened, were as follows.

::

   PASS  rebuilt      3 of 3 items passed
   PASS  lock         2 of 2 items passed
   PASS  placement, size, grid, structure, design, bench (16 of 16), equiv
   PASS  coverage, crossings, macros, mutants, lvs, parasitics, electrical
   PASS  frozen       7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners, power, rtl, exceptions, constrained, clocks, sdc, ir
   PASS  gatesim, routing, drc, goals (10 of 10)
   PASS  record       22 of 22 items passed
   SIGNOFF PASS organetto_tq_eco: 31 passed; not applicable: antenna,
   levels, faults

Every figure equalled its record in runs/signoff.csv, for example
``power_mw pass 185.4, recorded as 185.4 (within 3.71)``, except the
throughput, 11.283 against a recorded 11.284 Gsample/s, which rounding
gives. The project checks gave the figures of run 20: spread of ``clk``
50.1 ps, SLVT 1.32%, the floorplan targets, the release 1.1 testbench on
the patched RTL (12 runs), the rules, scan shift through the 8 chains, the
four-state reset, equivalence, the lane clocks and the SRAM gates.

=============================  ==============  ==============
Figure                         run 17 (1.1)    run 21 (1.2)
=============================  ==============  ==============
verdict                        PASS, 30        PASS, 31
setup, func, SS (ps)           +12.9           +8.7
hold, func, FF (ps)            +8.9            +5.8
power at the workload (mW)     184.9           185.4
static drop, VSS               1.27%           1.27%
=============================  ==============  ==============

A weakness of the flow
----------------------

The clone's files are newer than the build folder that it borrowed, and
make decides its stages by file dates. After the sign-off command, the
project checks' dependencies therefore rebuilt every stage of release 1.1
and of the ECO before the checks ran. The rebuilt final DEFs have the MD5
sums of run 20 (9404d8ef40bcaa8155765de2a4749aec for release 1.1 and
ea2f37e28988c50d1e9d51d5fc200565 for the ECO), so the checks judged the
same layout that the sign-off command judged. The stages do not yet decide
by the content of their inputs; this stays open.

Not run
-------

The sign-off DRC ran on 109 of the die's 544 windows, and its 62,803
markers in 15 rules that stock blocks break too were not judged. The
equivalence of RTL and netlist is not a full proof.
