.. ============================================================================
.. 31_whole_signoff.rst    Sign-off of release 2.1, and of 2.0 in its checkout
.. ============================================================================

Run 31: whole sign-off of release 2.1
=====================================

Commit bae499e, whose flow keeps the level port's leaf nets free of spare
flops (run 29), was cloned afresh beside the locked files, with build/
linked to an empty folder under /var/cache, and ``make signoff RECORD=1
THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8`` rebuilt every stage and ran the
sign-off command with the configuration of release 2.1 and every project
check, in 74 minutes.

Make rebuilt the 2.0 layout byte for byte: the final DEF has the MD5 sum
a70bec640f9f2aaa363fb2da913ac69f, as in run 25. The spare stage wrote the
same DEF as the stage of run 30 in the working checkout (MD5
f7f4561d40949d9d86d59ed6a88cdb0d), with 9 leaf nets kept free of spare
flops and the 268 spare flops on 179 leaf nets, in the routing rounds given
in the following table.

=====  ==============  =================  =====================
Round  Router markers  V1 corner pairs    Given up
=====  ==============  =================  =====================
1      16              36                 7 sites, 36 flop pins
2      0               5                  5 flop pins
3      0               1                  1 flop pin
4      0               0
=====  ==============  =================  =====================

The run ended in

::

    SIGNOFF PASS organetto_tq_2p1: 30 passed; not applicable: antenna, levels, faults, record

Results
-------

The figures of the sign-off command are given in the following table beside
those of release 2.0 in run 25.

==================================  ============  ============
Figure                              Run 25, 2.0   Run 31, 2.1
==================================  ============  ============
setup, SS                           +5.7 ps       +8.1 ps
hold, SS                            +11.9 ps      +14.4 ps
hold, FF                            +1.3 ps       +0.7 ps
power at the workload               223.09 mW     223.61 mW
static drop, VDD and VSS            1.00%, 0.92%  1.00%, 0.92%
placed cells                        177,898       180,176
cells added, removed, moved         n/a           2,278, 0, 0
nets rerouted                       n/a           313
router violations                   0             0
DRC, LVS                            clean         clean
==================================  ============  ============

Setup at the slow corner rose by 2.4 ps and hold there by 2.5 ps, while
hold at the fast corner fell by 0.6 ps. Each of these is a path from
``lvl_ready``: into the enable of the ``lvl_`` data gate for setup, and into
``lvl_forward_valid`` and the backward slice for hold. The worst paths of
run 32 (``make worst_paths SIGNOFF_OUT=build/signoff/organetto_tq_2p1``,
runs/32_worst_paths.rst) give these paths the same cell and wire delays as
run 26 to 0.1 ps. Only their skew, the capture arrival less the launch
arrival, differs: by +2.4 ps for the setup path, and by -2.6 ps and +0.6 ps
for the hold paths at the slow and the fast corner.
The port budgets count from the clock arrival of the register nearest the
mean arrival of ``clk``. The 265 spare flops that joined ``clk``'s leaf nets
move that mean, so the sign-off constraints took another register at both
corners:

======  ===========================================================  ========================================================
Corner  Run 25, 2.0                                                  Run 31, 2.1
======  ===========================================================  ========================================================
SS      ``g_lane[2].u_lane.u_level_buffer.stored_rows[6][0][127]``   ``g_lane[2].u_lane.u_back.u_out_slice.skid_data[72]``
FF      ``g_lane[3].u_lane.u_dequantizer.product_slice2[1][14]``     ``g_lane[1].u_lane.u_level_buffer.stored_rows[2][0][33]``
======  ===========================================================  ========================================================

The reference register's latency, and the part of its clock path that it
shares with the port flops, set the skew of every port path, so all the
input paths moved together: the ``nbr_req_`` inputs into the request slice,
at +11.3 to +14.1 ps in run 26, left the ten worst setup paths.

The slack of each endpoint in the functional mode, as the sign-off folders
of runs 25 and 31 list it, was compared endpoint by endpoint. Of the
endpoints that had less than 30 ps of setup slack at the slow corner in run
25, the 81 port endpoints gained 2.4 to 5.4 ps and the 160 register
endpoints moved by -1.9 to +1.8 ps; of those with less than 30 ps of hold
slack there, the register endpoints moved by -3.1 to +2.1 ps. At the fast
corner, where nearly every endpoint holds by less than 30 ps, hold moved by
-7.7 to +6.8 ps, and the worst register endpoint holds by +6.5 ps.

Far from the limit, setup moved by up to 18.9 ps at the slow corner, on
1,235 endpoints by more than 2 ps, of which only 19 start or end at a flop
on a joined leaf net. The largest, ``read_entry[1]`` of lane 0 into
``u_out_slice.skid_data[68]`` (192.0 ps in run 25, 173.1 ps in run 31), was
timed in both layouts with the flow's timer: every delay is equal to 0.1 ps
up to the last NAND2, whose output net ``_06853_`` carries 6.78 fF in run 31
against 4.26 fF in run 25 with its wires unchanged. Its extracted
capacitance rose from 2.90 to 5.42 fF, of which 3.02 fF is coupling to
``spare_g007_tie``, a tie net that runs beside it. A tie net is static, so
its coupling loads a neighbour as a wire to ground would. The tie nets that
spread with their groups (specification, section 6.11) thus slow the 2.0
nets beside them, by up to 19 ps on this path, which had slack to spare.

The goals of the ``[frozen]`` table passed (2,278 cells added, none removed
or moved, 223.61 mW against 225.3 mW). The 313 rerouted nets are the 134
tie nets and the 179 leaf nets that gained a join.

The power by part is given in the following table (``python3
scripts/power_table.py build/signoff/organetto_tq_2p1``). The spares' share
is summed from the instance power of the run (power/instances.tsv of the
sign-off folder).

=============================  ============  ============
Part                           Run 25 (mW)   Run 31 (mW)
=============================  ============  ============
SRAMs                          120.14        120.14
registers                      56.15         56.54
clock network                  19.25         19.36
other logic                    27.56         27.57
leakage, within the parts      2.58          2.59
spare flops, clock pins        n/a           0.391
spare gates and ties, leakage  n/a           0.002
=============================  ============  ============

Every project check passed except the reach of the spare check, which
stands in signoff/pending: the scan flop reaches every cell within 42.8 um
(444 cells beyond 30 um) and the OAI21 within 31.6 um (48 cells), and every
other type within 30 um. The spare check found every 2.0 net's wires
unchanged, 4,958 pins on the 134 tie nets and every output open. The skew
check read 44.5 ps over 42,079 sinks of ``clk``, spare flops included, the
SLVT share 2.09%, and the floorplan check 42,415 of 42,415 scan flops on 8
chains with 268 spare flops left out. The rules, scan shift through all 8
chains, four-state reset, equivalence of the 2.1 netlist with the RTL,
clock slew, lane clocks, SRAM gates and the lane bench passed. The record
was written to runs/signoff.csv and committed as commit 940ed59.

What went unchecked: the DRC deck ran on a sample of the die's windows
(116 of 578), and 69,446 markers in rules that stock blocks break too were
not judged.

Run 32: release run of release 2.1
==================================

Run 32 applied the release bars to the layout of run 31. In the clone of
run 31, beside the locked files, the record of run 31 was pulled in (commit
940ed59, with a mended table script, commit 1cb094c, which no stage reads)
and::

    make signoff_run RELEASE=1 THREADS=8 SIGNOFF_CORES=8

ran the sign-off command and every project check on the layout as it stood.
No stage ran again. The sign-off command gave::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  lock         2 of 2 items passed, 2 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS organetto_tq_2p1: 31 passed; not applicable: antenna, levels, faults

in 58 minutes with 8 cores, and every figure of the record equals that of
run 31. The project checks gave the same results as in run 31: every one
passed but the reach of the spare check, which stands in signoff/pending.

Run 33: release 2.0 in the same checkout
========================================

In the same clone, after run 32, ``make gds views_2_0`` built the GDS of the
2.0 final database and its views into build/flow/views_2_0/, and::

    signoff run signoff/organetto_tq_1p6ghz.toml -j 8 --out build/signoff_2_0

signed off the 2.0 layout with the configuration of release 2.0, which
points at the untouched 2.0 final database:

::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  lock         3 of 3 items passed, 2 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS organetto_tq_1p6ghz: 30 passed; not applicable: frozen, antenna, levels, faults

in 53 minutes with the views. The rebuilt 2.0 views equal those in
views/release_2_0/, and the figures equal those of run 25: setup +5.7 ps,
hold +11.9 ps at the slow and +1.3 ps at the fast corner, 223.09 mW and
177,898 placed cells. The spare stage therefore leaves release 2.0
buildable and signed off from this checkout. The project checks were not
run on the 2.0 layout here; they read the 2.1 layout.

