.. ============================================================================
.. 11_scan_sizing.rst    Scan-flop sizing and the ECO by query
.. ============================================================================

Run 11: scan-flop sizing and the ECO by query
=============================================

Run 09 closed setup only because the ECO stage sized two ``row_enter`` scan
flops (lanes 1 and 3) and one inverter by their synthesized names. The scan
flops were under dont_use in every stage, so repair could not size them, and
the reported clock skew of about 57 ps between launch and capture on the
``u_back.row_enter`` to ``u_vertical_pass.u_butterfly.e_overflow`` paths
looked like the cause. This run reads that skew, lets repair size the scan
flops, and drops the named sizing. The outline is held at the frozen figures
from this run on.

Clock skew on the row_enter paths
---------------------------------

Both registers of each path are behind the same lane clock gate. The lane
3 path at the clock tree of the flow before this run (slow corner, 5%
derate, estimated wires) splits as follows.

=========================================  ===========  ===========
Clock arrival (ps)                         launch       capture
=========================================  ===========  ===========
port to the lane tree's first buffer       194.1        163.1
first buffer to the register clock pin     151.7        123.5
total                                      345.8        286.6
=========================================  ===========  ===========

Of the 59.2 ps between the two arrivals, 35.8 ps is derate on the shared
path through the clock gate and the lane tree's first buffer, which clock
reconvergence pessimism removal gives back. The rest, 23.4 ps, lies in the
four unshared levels of the lane tree: about 11 ps of derate on 140 ps of
unshared buffers and about 13 ps of nominal imbalance, because the launch
leaf carries 24 sinks on 18.6 fF against 29 sinks on 15.3 fF at the
capture. The path missed because of its data, not its clock. The launch
flop, an SDFHx2 with 83 ps from clock to output, drives the butterfly's
input select through a buffer tree, and its capture is a range check 13
logic levels later.

A tighter tree (CTS_MAX_SKEW of 20 ps in place of 40, from the same
placement) deepened the lane trees, raised the latest insertion delay from
343.5 to 382.9 ps and lost 3.4 ps of setup after the tree's repair (+4.4
against +7.8 ps). The tree target stays at 40 ps.

Change
------

The scan flops are barred in synthesis only (LAYOUT_DONT_USE in the flow
settings), so the layout stages size them among themselves, and the ECO
stage repairs what timing finds, with no instance named. Repair at the
clock tree upsized 1,628 scan flops (SDFHx2 from 154 to 864, SDFHx3 from 61
to 206, SDFHx4 from 2 to 775). The ``row_enter`` flops of all four lanes
became SDFHx4, with 65 ps from clock to output.

The row_enter to e_overflow paths, slack at the slow corner, are given in
the following table.

====  ======================  ======================  =====================
Lane  before, clock tree      after, clock tree       after, final layout
====  ======================  ======================  =====================
0     +3.5                    +32.3                   +32.3
1     +2.8                    +19.0                   +19.2
2     +3.1                    +26.3                   +31.8
3     -1.1                    +24.2                   +26.0
====  ======================  ======================  =====================

Results
-------

The stage figures of run 09 and this run are compared in the following
table (slack in ps, design area in um2).

=========================  ==========  ==========
Figure                     run 09      run 11
=========================  ==========  ==========
setup SS, clock tree       -3.6        +7.8
setup SS, global route     -8.4        +7.4
setup SS, final            -4.9        +7.4
setup SS, after ECO        +0.1        +7.4
hold SS, after ECO         +26.5       +24.5
hold FF, after ECO         +10.0       +8.2
repair at the tree         129 s       39 s
repair at global route     99 s        17 s
design area after ECO      35,806      35,429
ECO cells                  252 added,  214 added,
                           31 resized  58 resized
=========================  ==========  ==========

The project checks pass on this layout: clock spread 36.8 ps without the
derates (79.1 ps with them), SLVT 0%, rules (every reserved track free),
scan shift, four-state reset and equivalence of the final netlist. The ECO
added only hold buffers. The sign-off run on this flow is run 12.
