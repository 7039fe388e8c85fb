.. ============================================================================
.. 28_whole_signoff.rst    First whole sign-off of release 2.1
.. ============================================================================

Run 28: first whole sign-off of release 2.1
===========================================

Commit 9bf7e88 was cloned afresh beside the locked files, with build/ linked
to an empty folder under /var/cache, and ``make signoff RECORD=1 THREADS=8
ROUTE_THREADS=8 SIGNOFF_CORES=8`` rebuilt every stage and ran the sign-off
command with the configuration of release 2.1 and every project check.

Make rebuilt the 2.0 layout byte for byte: the final DEF has the MD5 sum
a70bec640f9f2aaa363fb2da913ac69f, as in run 25. The spare stage placed 134
groups in two routing rounds (16 markers after the first) and joined 268
spare flops to 180 leaf nets. The run ended in

::

    SIGNOFF FAIL organetto_tq_2p1 (not signed off): 28 passed; failed: drc, rebuilt;
    not applicable: antenna, levels, faults, record

Failures
--------

``rebuilt`` found the committed spare map unequal to the built one. The
views had been committed from the layout of commit 8b80053, and the swap
of commit 9bf7e88 moved a NAND2 spare. The views were committed again from
this run's layout (commit c07c307).

``drc`` found two markers of rule V1.S.3, the corner-to-corner spacing of
two V1 cuts, at (90.36, 46.23) and (278.68, 95.14) um, in the 116 of 578
windows that the deck drew:

::

    fail rule/V1.S.3: 2 of 'Min. corner-to-corner spacing between two V1
    instances--both without a 5 nm M2 end-cap : 30nm' at (90.36, 46.23) in
    organetto_tq, (278.68, 95.14) in organetto_tq; stock blocks have none

Both lie on the clock pin of a flop joined by a spare flop: the join's via
stands diagonally beside the leaf net's own via, 27 nm and 36 nm away. The
technology LEF gives V1 a spacing of 18 nm and no corner rule, so the
router does not see it, and in the scratch copy the held via belongs to
another net than the join. A scan of the final DEF for V1 cuts of the new wires found 35 such pairs,
every one at a joined clock pin. Widening each held V1 cut on a joined pin
to 36 nm in the scratch copy left three flops' clock pins without an access
point (DRT-0073), and giving up the spare flop's site moved the next spare
onto the same flop's pin. The routing rounds now give up the joined flop
instead: a join whose via stands diagonally within 30 nm of its leaf net's
via makes the next round join that spare flop at another flop's pin.

Results
-------

Every other check of the sign-off command passed, and its figures are
given in the following table beside those of release 2.0 in run 25.

==================================  ============  ============
Figure                              Run 25, 2.0   Run 28, 2.1
==================================  ============  ============
setup, SS                           +5.7 ps       +5.6 ps
hold, SS                            +11.9 ps      +11.0 ps
hold, FF                            +1.3 ps       +1.5 ps
power at the workload               223.09 mW     223.61 mW
static drop, VDD and VSS            1.00%, 0.92%  1.00%, 0.92%
placed cells                        177,898       180,176
cells added, removed, moved         n/a           2,278, 0, 0
nets rerouted                       n/a           314
router violations                   0             0
==================================  ============  ============

Setup and hold moved by less than 2 ps. The worst hold path is still
``lvl_ready`` into its port flops at the fast corner, and the worst setup
path still ends at the enable of the ``lvl_`` data gate. The 314 rerouted
nets are the 134 tie nets and the 180 leaf nets that gained a join. The
goals of the ``[frozen]`` table passed (2,278 cells added, none removed or
moved, 223.61 mW).

The power by part is given in the following table. The spares' share is
taken from the instance power of the run.

=============================  ============  ============
Part                           Run 25 (mW)   Run 28 (mW)
=============================  ============  ============
SRAMs                          120.14        120.14
registers                      56.15         56.54
clock network                  19.25         19.36
other logic                    27.56         27.57
leakage, within the parts      2.58          2.59
spare flops, clock pins        n/a           0.388
spare gates and ties, leakage  n/a           0.002
=============================  ============  ============

Every project check passed except the reach of the spare check, which
stands in signoff/pending: the scan flop reaches every cell within 42.8 um
(444 cells beyond 30 um) and the OAI21 within 31.6 um (48 cells), and every
other type within 30 um. The skew check read 44.5 ps over 42,079 sinks of
``clk``, spare flops included, and the floorplan check 42,415 of 42,415
scan flops on 8 chains with 268 spare flops left out. The record was
written to runs/signoff.csv.

What went unchecked: the DRC deck ran on 116 of 578 windows, and 69,454
markers in 16 rules that stock blocks break too were not judged.
