.. ============================================================================
.. 08_signoff_run07.rst    Whole sign-off run on the layout of run 07
.. ============================================================================

Run 08: whole sign-off on run 07
================================

The sign-off command ran whole, in both modes, on the routed layout, GDS and
netlists of run 07 (RTL commit e604df9, bench of commit 2fa1583), with three
cores. It took 96 minutes and at most about 23 GB of memory at 164,000
placed cells.

::

   PASS  slack        42 of 42 items passed
   PASS  electrical, clocks, sdc, constrained, exceptions, corners, parasitics
   PASS  placement, macros, grid, routing, drc, lvs, power
   PASS  equiv, rtl, gatesim (24 of 24), bench, coverage, mutants, size, goals
   FAIL  structure    3 unread inputs not listed: in_data[171], in_data[172], in_data[173]
   FAIL  crossings    519 crossings with no [[crossing]] entry
   FAIL  ir           drop/VDD: 7.9481 % (at most 2), 55.6 mV at
                      g_lane[0].u_lane.u_forward_transpose.u_macro
                      drop/VSS: 7.5926 % (at most 2), 53.1 mV at
                      g_lane[3].u_lane.u_pred_hold.u_macro
   ERROR record       runs/signoff.csv has no row for organetto_tq
   figures: setup_slack_ns=0.004784 hold_slack_ns=0.003252 power_mw=218.65
            throughput_gsample_per_s=11.283 synth_cells=1.4366e+05

Sign-off's setup slack, +4.8 ps, came out 3.3 ps better than the flow's
+1.5 ps, and its hold slack +3.3 ps against +2.6 ps.

The unread row field of ``in_data`` is the design's choice (the dispatcher
counts rows itself), so it was listed under ``[[allow]]`` with that reason.
The crossings were listed: the commit request, its acknowledge and the
tables-ready status as two-flop synchronizers, the shadow list as held data
copied on the synchronized request, and the two resets. A run of both
checks alone on the same layout then passed (structure 7 of 7, crossings 6
of 6).

The drop sat at the SRAM supply pins, which the grid fed only through the
cell rails at their edges. Each SRAM was given its own M5 straps over its
M4 supply bars with stacks to M8, and the M8 and M9 pitches were halved
(run 09).
