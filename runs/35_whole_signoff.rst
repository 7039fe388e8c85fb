.. ============================================================================
.. 35_whole_signoff.rst    Sign-off of release 2.2 from a fresh clone
.. ============================================================================

Run 35: whole sign-off of release 2.2
=====================================

Commit 4ef943b was cloned afresh beside the locked files, with build/
linked to an empty folder under /var/cache, and ``make signoff RECORD=1
THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8`` rebuilt every stage, ran the
sign-off command with the configuration of release 2.2 and every project
check. The flow and views took 26 minutes and the sign-off command 60.

Make rebuilt both earlier layouts byte for byte before the ring ECO stage:
the 2.0 final DEF has the MD5 sum a70bec640f9f2aaa363fb2da913ac69f, as in
runs 25 and 31, and the 2.1 DEF with spares
f7f4561d40949d9d86d59ed6a88cdb0d, as in run 31. The ECO stage wrote the DEF
of run 34 (MD5 04d7d4ac15b1933a018129ff3c0b22a7). The run ended in

::

    SIGNOFF PASS organetto_tq_2p2: 30 passed; not applicable: antenna, levels, faults, record

The record check is not applicable in a run that writes the record.

Results
-------

The figures of the sign-off command are given in the following table beside
those of release 2.1 in run 31.

==================================  ================  ================
Figure                              Run 31, 2.1       Run 35, 2.2
==================================  ================  ================
setup, SS                           +8.14 ps          +7.91 ps
hold, SS                            +14.44 ps         +14.22 ps
hold, FF                            +0.69 ps          +0.68 ps
skew at port registers              15.5 ps           15.6 ps
cells added, removed, moved,        2,278, 0, 0, 0    0, 0, 0, 0
resized
nets rerouted                       313               41
power at the workload               223.610 mW        223.612 mW
static drop, VDD and VSS            1.00%, 0.92%      1.00%, 0.92%
synthesized cells                   158,017           158,001
DRC, LVS                            clean             clean
==================================  ================  ================

No setup or hold figure moved by more than 2 ps from release 2.1. The port
budgets' reference registers are those of run 34 at both corners, and
differ from those of run 31, as run 34 gives. The hops of scan chain 7 into
and out of the new flop, timed on the layout of run 34, which this run
rebuilt byte for byte, hold by +29.8 and +43.7 ps at the fast corner in
shift mode.

Power at the workload is given by part in the following table, from
``python3 scripts/power_table.py`` on the sign-off folders of both runs.

==================  ============  ============  ============
Part                Run 31 (mW)   Run 35 (mW)   Change (mW)
==================  ============  ============  ============
SRAMs               120.140       120.140       0.000
registers           56.542        56.542        +0.000
clock network       19.362        19.363        +0.001
other logic         27.567        27.567        +0.000
total               223.610       223.612       +0.001
==================  ============  ============  ============

The workload writes no unused address, so the new logic and the new flop
toggle only with the ring traffic and add about a microwatt, in the clock
network and in the switching of the new wires. The static drop is 6.97 mV
(0.995%) on VDD and 6.42 mV (0.916%) on VSS, as in run 31, at the same
SRAMs.

Project checks
--------------

The project checks passed on the rebuilt layout, with the figures of run 34:
every target of the spare check but the reach (listed in signoff/pending),
42,416 of 42,416 scan flops on 8 chains in the floorplan check, the chains
equal to tests/cases/scan_chains.txt and the shift passing, the four-state
reset, equivalence with the patched RTL, skew 44.5 ps, SLVT 2.09%, the
rules, clock slew, the lane clocks, the SRAM gates, the masks (V1 to M5
changed) and the lane bench. The patched testbench passed its 12 runs on
the patched RTL and failed in ``commit``, ``reset_both`` and ``reset_clk``
on the fault patch. The 1.2 testbench, unchanged, failed on the ECO netlist
in the run ``commit`` alone, as tests/cases/bench_1_2_failures.txt gives;
its gate-level build took 1,038 s. The project checks ran three at a time
after the sign-off command and took 33 minutes, so the whole run took 1
hour 57 minutes.

Not covered by this run: the DRC deck ran on 116 of the die's 578
windows, and whether they include the area of the change was not checked;
69,446 markers in rules that stock blocks break too were not judged. The 2.1
and 2.0 configurations were not run in this clone.

Run 36: release run
-------------------

In the same clone, with the record of run 35, ``make signoff_run RELEASE=1
SIGNOFF_CORES=8`` ran the sign-off command with the release bars and every
project check again on the same layout. The sign-off command took 57
minutes and ended in

::

    SIGNOFF PASS organetto_tq_2p2: 31 passed; not applicable: antenna, levels, faults

with the record check passing 22 of 22 items and every figure of run 35.
The project checks gave the results of run 35, every one passing but the
listed spare reach, and the whole run took 1 hour 31 minutes. A first
start of this run, beside a CI run and its
checks, was stopped by the system for want of memory during the crossing
check, and was made again alone.

