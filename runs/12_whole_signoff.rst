.. ============================================================================
.. 12_whole_signoff.rst    Whole sign-off run from a clean checkout
.. ============================================================================

Run 12: whole sign-off from a clean checkout
============================================

``make signoff RECORD=1`` ran from a fresh clone of commit b41bbd3, with the
build folder linked to an empty folder under /var/cache. It rebuilt every
stage from synthesis to the GDS and the hand-off views (8 minutes), ran the
sign-off command with four cores (70 minutes) and the project checks (4
minutes), 82 minutes in all. The layout is that of run 11 with the
single-cut grid, which keeps every supply pad 72 nm or more from the
reserved tracks, and with the outline held at its frozen figures. The run
wrote runs/signoff.csv.

Verdict
-------

The sign-off command passed. Its lines, shortened, were as follows.

::

   PASS  lock, size, structure, design, placement, grid, crossings, lvs, equiv
   PASS  rebuilt      3 of 3 items passed (abstract and both timing models)
   PASS  parasitics, electrical, corners, exceptions, constrained, clocks, sdc
   PASS  slack        42 of 42 items passed
   PASS  power        220.2 mW at the typical corner
   PASS  ir           drop/VDD 1.19 %, 8.33 mV; drop/VSS 1.50 %, 10.5 mV
   PASS  coverage, rtl, bench (16 of 16), macros, routing, goals
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed, survivors 0 (settle counter) and
                      100 (lane gate enable)
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.015119 hold_slack_ns=0.00741 power_mw=220.24
            throughput_gsample_per_s=11.283 synth_cells=1.4366e+05
   SIGNOFF PASS organetto_tq: 29 passed; not applicable: frozen, antenna,
   levels, faults, record

Every project check passed: clock spread 34.9 ps without the derates (82.4
ps with them), SLVT 0% of 160,901 cells, the rules check with no shape on or
beside a reserved track, scan shift through the 8 chains, the four-state
reset, and the equivalence of the final netlist with the RTL.

The figures of run 10 (the grid of run 09, before scan-flop sizing) and of
this run are compared in the following table.

=============================  ==============  ==============
Figure                         run 10          run 12
=============================  ==============  ==============
setup, func, SS (ps)           +1.2            +15.1
hold, func, FF (ps)            +7.7            +7.4
hold, func, SS (ps)            +29.1           +23.1
setup, shift, SS (ps)          +435.0          +436.1
static drop, VDD               1.46%           1.19%
static drop, VSS               1.41%           1.50%
power (mW)                     218.6           220.2
supply pads too close to a     29,368          0
reserved track (run 11)
router findings not counted    19,583          0
clock spread, no derates (ps)  34.8            34.9
=============================  ==============  ==============

The run used the bench of commit b41bbd3. The hold sweep of the commit run,
the idle commits and the lane clock check came after it, and were first run
under sign-off in run 13.

Worst slack
-----------

The worst slack of each mode and corner is given in the following table.
The tables of this record were written by ``make worst_paths`` from the
run's layout and parasitics, and each worst slack equals the sign-off
report's within 0.5 ps.

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS            15.1       23.1
func   FF           162.1        7.4
shift  SS           436.1       23.1
shift  FF           582.7        7.4
=====  ======  ==========  =========

A register is named by the unit that contains it, and a port by its own name.
Wire delay is the delay along the nets alone, because the load of the wires
is part of the cell delay. Skew is the capture clock arrival minus the launch
clock arrival, with the reconvergence pessimism removed, so a positive skew
helps setup and hurts hold.

Setup paths at SS
~~~~~~~~~~~~~~~~~

**Functional mode**

The following table lists the ten worst setup paths of the functional mode at
SS.

==  =======================================  =======================================================  =====  ==========  =========  =========  =========
#   Start                                    End                                                      Check  Slack (ps)  Cell (ps)  Wire (ps)  Skew (ps)
==  =======================================  =======================================================  =====  ==========  =========  =========  =========
1   ``g_lane[2].u_lane.u_multiplier_table``  ``g_lane[2].u_lane.u_quantizer``                         setup        15.1      606.9        5.0      -38.5
2   ``g_lane[0].u_lane.u_row``               ``g_lane[0].u_lane.u_forward_transpose``                 setup        15.1      607.4       15.0       -0.5
3   ``g_lane[0].u_lane.u_back``              ``g_lane[0].u_lane.u_back.u_vertical_pass.u_butterfly``  setup        15.5      601.8        7.3      -31.9
4   ``g_lane[1].u_lane.u_back``              ``g_lane[1].u_lane.u_back.u_vertical_pass.u_butterfly``  setup        17.2      623.2        3.8      -26.5
5   ``g_lane[2].u_lane.u_row``               ``g_lane[2].u_lane.u_forward_transpose``                 setup        19.8      605.9       12.8       +0.5
6   ``g_lane[1].u_lane.u_multiplier_table``  ``g_lane[1].u_lane.u_quantizer``                         setup        20.4      616.1        3.3      -25.6
7   ``g_lane[2].u_lane.u_multiplier_table``  ``g_lane[2].u_lane.u_quantizer``                         setup        20.6      600.9        5.7      -38.4
8   ``g_lane[0].u_lane.u_back``              ``g_lane[0].u_lane.u_back.u_rec_buffer``                 setup        21.5      594.6        8.3      -23.7
9   ``g_lane[1].u_lane.u_dequantizer``       ``g_lane[1].u_lane.u_dequantizer``                       setup        22.0      612.6        5.4      -18.0
10  ``g_lane[2].u_lane.u_back``              ``g_lane[2].u_lane.u_back.u_vertical_pass.u_butterfly``  setup        22.5      609.8        7.7      -17.0
==  =======================================  =======================================================  =====  ==========  =========  =========  =========

**Shift mode**

The following table lists the ten worst setup paths of the shift mode at SS.

==  ===================================  ===================================================  =========  ==========  =========  =========  =========
#   Start                                End                                                  Check      Slack (ps)  Cell (ps)  Wire (ps)  Skew (ps)
==  ===================================  ===================================================  =========  ==========  =========  =========  =========
1   ``u_scaling_list.u_list_registers``  ``u_scaling_list.u_commit_crossing``                 max delay       436.1      237.5        2.9        n/a
2   ``u_scaling_list.u_list_registers``  ``u_scaling_list.u_commit_crossing``                 max delay       437.3      236.5        3.0        n/a
3   ``u_scaling_list.u_list_registers``  ``u_scaling_list.u_commit_crossing``                 max delay       451.4      224.1        1.6        n/a
4   ``u_scaling_list.u_list_registers``  ``u_scaling_list.u_commit_crossing``                 max delay       458.5      216.7        1.3        n/a
5   ``u_scaling_list.u_list_registers``  ``u_scaling_list.u_commit_crossing``                 max delay       461.4      213.9        0.7        n/a
6   ``u_scaling_list.u_list_registers``  ``u_scaling_list.u_commit_crossing``                 max delay       473.9      202.3        0.7        n/a
7   ``u_scaling_list.u_list_registers``  ``u_scaling_list.u_commit_crossing.u_request_sync``  max delay       475.1      180.3        7.2        n/a
8   ``u_scaling_list.u_list_registers``  ``u_scaling_list.u_commit_crossing``                 max delay       476.3      200.0        0.5        n/a
9   ``u_scaling_list.u_list_registers``  ``u_scaling_list.u_commit_crossing``                 max delay       477.3      198.8        0.4        n/a
10  ``u_scaling_list.u_list_registers``  ``u_scaling_list.u_commit_crossing``                 max delay       477.4      199.0        0.8        n/a
==  ===================================  ===================================================  =========  ==========  =========  =========  =========

Hold paths at FF
~~~~~~~~~~~~~~~~

**Functional mode**

The following table lists the ten worst hold paths of the functional mode at
FF.

==  =======================================================  =======================================================  =====  ==========  =========  =========  =========
#   Start                                                    End                                                      Check  Slack (ps)  Cell (ps)  Wire (ps)  Skew (ps)
==  =======================================================  =======================================================  =====  ==========  =========  =========  =========
1   ``scan_in[7]``                                           ``u_scaling_list.u_ring_stage.u_out_bwd``                hold          7.4       33.3        0.9      +11.6
2   ``g_lane[1].u_lane.u_column``                            ``g_lane[1].u_lane.u_back.u_transpose.u_store``          hold          8.2       31.4        0.4       +8.6
3   ``g_lane[2].u_lane.u_input``                             ``g_lane[2].u_lane.u_input``                             hold          9.0       29.9        0.1       +4.9
4   ``g_lane[3].u_lane.u_input``                             ``g_lane[3].u_lane.u_input``                             hold          9.4       27.9        0.1       +3.5
5   ``g_lane[0].u_lane.u_multiplier_table``                  ``g_lane[0].u_lane.u_multiplier_table``                  hold          9.5       30.6        0.5       +9.5
6   ``g_lane[0].u_lane.u_back.u_vertical_pass.u_butterfly``  ``g_lane[0].u_lane.u_back.u_vertical_pass.u_butterfly``  hold          9.6       28.6        0.2       +6.7
7   ``g_lane[0].u_lane.u_input``                             ``g_lane[0].u_lane.u_input``                             hold          9.8       30.7        0.1       +4.9
8   ``g_lane[0].u_lane.u_input``                             ``g_lane[0].u_lane.u_input``                             hold          9.8       29.8        0.1       +5.0
9   ``g_lane[0].u_lane.u_back.u_vertical_pass.u_butterfly``  ``g_lane[0].u_lane.u_back.u_row``                        hold          9.8       30.0        0.2       +4.4
10  ``g_lane[1].u_lane.u_back.u_row``                        ``g_lane[1].u_lane.u_back.u_vertical_pass.u_butterfly``  hold          9.9       29.5        0.1       +4.6
==  =======================================================  =======================================================  =====  ==========  =========  =========  =========

**Shift mode**

The ten worst hold paths of the shift mode at FF are the same paths with the
same figures.

Hold paths at SS
~~~~~~~~~~~~~~~~

**Functional mode**

The following table lists the ten worst hold paths of the functional mode at
SS.

==  =======================================================  =======================================================  =====  ==========  =========  =========  =========
#   Start                                                    End                                                      Check  Slack (ps)  Cell (ps)  Wire (ps)  Skew (ps)
==  =======================================================  =======================================================  =====  ==========  =========  =========  =========
1   ``g_lane[1].u_lane.u_column``                            ``g_lane[1].u_lane.u_back.u_transpose.u_store``          hold         23.1       59.3        0.3      +18.9
2   ``g_lane[2].u_lane.u_column``                            ``g_lane[2].u_lane.u_quantizer``                         hold         23.9       56.0        0.1      +12.1
3   ``g_lane[2].u_lane.u_input``                             ``g_lane[2].u_lane.u_input``                             hold         27.3       54.2        0.1       +9.2
4   ``g_lane[2].u_lane.u_input``                             ``g_lane[2].u_lane.u_input``                             hold         27.4       51.9        0.1       +9.9
5   ``g_lane[3].u_lane.u_back.u_vertical_pass.u_butterfly``  ``g_lane[3].u_lane.u_back.u_vertical_pass.u_butterfly``  hold         27.9       55.2        0.2       +8.8
6   ``g_lane[0].u_lane.u_column``                            ``g_lane[0].u_lane.u_column``                            hold         28.0       59.0        0.2      +15.1
7   ``u_collector``                                          ``u_collector.g_lane[2].u_rec_register``                 hold         28.1       56.7        0.1       +8.5
8   ``g_lane[2].u_lane.u_input``                             ``g_lane[2].u_lane.u_input``                             hold         28.2       53.0        0.1      +10.3
9   ``g_lane[0].u_lane.u_back.u_vertical_pass.u_butterfly``  ``g_lane[0].u_lane.u_back.u_vertical_pass.u_butterfly``  hold         28.2       54.8        0.1      +12.6
10  ``g_lane[3].u_lane.u_input``                             ``g_lane[3].u_lane.u_input``                             hold         29.0       57.8        0.1       +9.6
==  =======================================================  =======================================================  =====  ==========  =========  =========  =========

If the margin were lost
-----------------------

The setup paths at SS all lie inside the lanes, with about 600 ps of cells
against 3 to 15 ps of wire, so logic depth binds them rather than placement.
The worst runs from a lane's multiplier table to its quantizer and starts at
an SRAM whose clock arrives 25 to 38 ps after the capture flops' clock. The
first thing to try would be to drive each SRAM's own clock buffer from one
tree level higher, which the clock-tree stage chooses by query, and then to
give repair after the tree a setup margin of 10 ps. The range-check paths
from ``u_back`` to the butterfly (run 11) would come next, with a placement
region that keeps the row pass, the butterfly and its range check together.

The hold paths at FF have 28 to 34 ps of cells against 7.4 to 9.9 ps of
slack. The worst enters at ``scan_in[7]``, whose budget gives the top no
minimum delay, and the next ones are register pairs within one lane unit.
Raising the ECO stage's hold margin from 0 to 5 ps would add buffers only
where the slack is short, as the 216 hold buffers of this run's ECO did.

Not run
-------

The run had no [[fault]] entry, the kit has no antenna rules, and no macro
is a hardened block, so faults, antenna and levels did not apply. The DRC
deck ran on 109 of the die's 544 windows, and 63,714 markers in 14 rules
that stock blocks break too were not judged.
