.. ============================================================================
.. 14_power_baseline.rst    Power baseline of release 1.0
.. ============================================================================

Run 14: power baseline of release 1.0
=====================================

Release 1.0 draws 220.2 mW at the workload, at the typical corner, in the
power step of run 12, the whole sign-off run whose layout is the release's
(run 13 judged the same layout at commit 8e2c3e1 with the same figures). The
workload is the testbench's run ``+test=workload +seed=1``, 7,898 cycles of
``clk`` at 0.709 ns, 5,600.038 ns in all, and its activity comes from a
simulation of the final netlist. This run breaks the figure down from the
outputs of run 12, counts the SRAM port accesses of the workload on the 1.0
RTL, and derives what release 1.1 saves by gating the clocks of 19 SRAM
ports. Every figure that depends on the SRAM views is an estimate, because
the views are typical-only and charge a fixed energy per clock edge.

The sign-off report gives the total as follows.

::

   total   220.2 mW on the run test=workload,seed=1, mode func, corner TT
   note    the power of fakeregfile_64x64, fakeram_256x64, fakeram_256x128 is
           only what Liberty and power.macro_mw state, if anything, so power
           and IR drop are estimates

Power by part
-------------

``scripts/power_table.py`` reads a sign-off output folder (the report, the
instance power, the SRAM views and the activity) and the limits file, and
prints the three tables of this section. It stops with an error on a missing
file, a line that it cannot read or a clock pin without activity. The power
of run 12 by part is given in the following table (estimates).

=========================  ==========  =========
Part                       Power (mW)  Share (%)
=========================  ==========  =========
SRAMs                          140.07       63.6
registers                       41.53       18.9
clock network                   15.49        7.0
other logic                     23.15       10.5
total                          220.24      100.0
leakage, within the parts        2.54        1.2
=========================  ==========  =========

The SRAM figure holds 94.07 mW that sign-off computed for the 19 instances,
and 46.0 mW of fixed loads that the limits file adds per instance (4.0 mW
per 256x128, 2.5 mW per 256x64 and 2.0 mW per 64x64). The SRAM power by
macro type is given in the following table (estimates). Other pins are the
data, address and enable pins and the output nets.

=====================  =====  ===============  ===============  ============  ===============  ==========
Macro                  Count  Clock pins (mW)  Other pins (mW)  Leakage (mW)  Fixed load (mW)  Total (mW)
=====================  =====  ===============  ===============  ============  ===============  ==========
``fakeram_256x128``        3            11.38             0.02          0.39            12.00       23.79
``fakeram_256x64``         4            11.42             0.11          0.52            10.00       22.05
``fakeregfile_64x64``     12            68.54             0.15          1.55            24.00       94.23
total                     19            91.34             0.28          2.45            46.00      140.07
=====================  =====  ===============  ===============  ============  ===============  ==========

The SRAM views charge 1.345 pJ on each rise and each fall of a clock pin,
whether or not its port is enabled, so the clock-pin power follows the edges
alone. The three line SRAMs run on ``clk`` (2,820.87 M edges per second, 3.79
mW a pin). The 28 lane pins run on their lane clock, which stops while the
lane is idle, at 75.6% of ``clk`` in lane 0 and 75.2% in lanes 1 to 3 (2.85
to 2.87 mW a pin). The power of every SRAM clock pin is given in the
following table (estimates). Its last rows add up to the SRAM figure.

=======================================================  ====  ===========  ===========  ==========
Instance                                                 Pin   Edges (M/s)  Energy (pJ)  Power (mW)
=======================================================  ====  ===========  ===========  ==========
``g_lane[0].u_lane.u_back.u_transpose.u_store.u_macro``  rclk      2131.77        1.345       2.867
``g_lane[0].u_lane.u_back.u_transpose.u_store.u_macro``  wclk      2131.77        1.345       2.867
``g_lane[0].u_lane.u_forward_transpose.u_macro``         rclk      2131.77        1.345       2.867
``g_lane[0].u_lane.u_forward_transpose.u_macro``         wclk      2131.77        1.345       2.867
``g_lane[0].u_lane.u_multiplier_table.u_macro``          clk       2131.77        1.345       2.867
``g_lane[0].u_lane.u_pred_hold.u_macro``                 rclk      2131.77        1.345       2.867
``g_lane[0].u_lane.u_pred_hold.u_macro``                 wclk      2131.77        1.345       2.867
``g_lane[1].u_lane.u_back.u_transpose.u_store.u_macro``  rclk      2120.34        1.345       2.852
``g_lane[1].u_lane.u_back.u_transpose.u_store.u_macro``  wclk      2120.34        1.345       2.852
``g_lane[1].u_lane.u_forward_transpose.u_macro``         rclk      2120.34        1.345       2.852
``g_lane[1].u_lane.u_forward_transpose.u_macro``         wclk      2120.34        1.345       2.852
``g_lane[1].u_lane.u_multiplier_table.u_macro``          clk       2120.34        1.345       2.852
``g_lane[1].u_lane.u_pred_hold.u_macro``                 rclk      2120.34        1.345       2.852
``g_lane[1].u_lane.u_pred_hold.u_macro``                 wclk      2120.34        1.345       2.852
``g_lane[2].u_lane.u_back.u_transpose.u_store.u_macro``  rclk      2120.34        1.345       2.852
``g_lane[2].u_lane.u_back.u_transpose.u_store.u_macro``  wclk      2120.34        1.345       2.852
``g_lane[2].u_lane.u_forward_transpose.u_macro``         rclk      2120.34        1.345       2.852
``g_lane[2].u_lane.u_forward_transpose.u_macro``         wclk      2120.34        1.345       2.852
``g_lane[2].u_lane.u_multiplier_table.u_macro``          clk       2120.34        1.345       2.852
``g_lane[2].u_lane.u_pred_hold.u_macro``                 rclk      2120.34        1.345       2.852
``g_lane[2].u_lane.u_pred_hold.u_macro``                 wclk      2120.34        1.345       2.852
``g_lane[3].u_lane.u_back.u_transpose.u_store.u_macro``  rclk      2120.34        1.345       2.852
``g_lane[3].u_lane.u_back.u_transpose.u_store.u_macro``  wclk      2120.34        1.345       2.852
``g_lane[3].u_lane.u_forward_transpose.u_macro``         rclk      2120.34        1.345       2.852
``g_lane[3].u_lane.u_forward_transpose.u_macro``         wclk      2120.34        1.345       2.852
``g_lane[3].u_lane.u_multiplier_table.u_macro``          clk       2120.34        1.345       2.852
``g_lane[3].u_lane.u_pred_hold.u_macro``                 rclk      2120.34        1.345       2.852
``g_lane[3].u_lane.u_pred_hold.u_macro``                 wclk      2120.34        1.345       2.852
``u_line_store.g_bank[0].u_ram.u_macro``                 clk       2820.87        1.345       3.794
``u_line_store.g_bank[1].u_ram.u_macro``                 clk       2820.87        1.345       3.794
``u_line_store.g_bank[2].u_ram.u_macro``                 clk       2820.87        1.345       3.794
clock pins                                                                                   91.342
other pins                                                                                    0.280
leakage                                                                                       2.449
fixed loads                                                                                  46.000
SRAMs                                                                                       140.071
=======================================================  ====  ===========  ===========  ==========

Port duty
---------

The port accesses were counted on the 1.0 RTL (commit 8e2c3e1) in a
simulation of the workload with the locked testbench. A monitor module, bound
with ``bind`` to each of the three macro models, counted every rising edge of
a clock pin and whether the port's enable (``wen_in``, ``ren_in`` or
``ce_in``) was high at that edge, as the model samples it. A fourth instance,
bound to ``organetto_tq``, counted the rows accepted at ``in_``. The monitor
and its build stayed outside the repository. The build is that of the lane
clock check without ``-DLANE_CLOCK_CHECK`` and its monitor, because the
define adds the check's idle rounds to the workload (8,372 cycles, 705
blocks, 7.344 samples per cycle), which the power run of run 12 did not have.
Without the define the run gave BENCH PASS with 7,898 cycles, 701 blocks and
8.000 samples per cycle, as in run 12, and the edges at every SRAM clock pin
match the rates of the activity file of run 12 to the edge (5,969 in lane 0 and
5,937 in lanes 1 to 3).

The workload sends 701 blocks (5,608 rows), 176 to lane 0 and 175 to each
other lane. The accesses of the lane SRAM ports are given in the following
table. Every count divides exactly by the lane's blocks, which gives the
accesses per 32-cycle block that the gating of release 1.1 was chosen on.
The ports with 16 accesses per block are enabled in one unbroken run of 16
cycles in every block, and the other three are enabled on every cycle of a
block.

========================  ====  ======  ========  =========  =========  =========
SRAM port                 Pin   Edges,  Enabled,  Edges,     Enabled,   Per block
                                lane 0  lane 0    lanes 1-3  lanes 1-3
========================  ====  ======  ========  =========  =========  =========
prediction hold, write    wclk   5,969     2,816      5,937      2,800         16
prediction hold, read     rclk   5,969     2,816      5,937      2,800         16
forward transpose, write  wclk   5,969     2,816      5,937      2,800         16
forward transpose, read   rclk   5,969     5,632      5,937      5,600         32
inverse transpose, write  wclk   5,969     5,632      5,937      5,600         32
inverse transpose, read   rclk   5,969     2,816      5,937      2,800         16
multiplier table          clk    5,969     5,824      5,937      5,792         32
========================  ====  ======  ========  =========  =========  =========

The count of the multiplier table also holds the 192 writes of the table build
after reset. Each lane clock runs 337 cycles beyond its 32 per block, the
192 of the table build and 145 with the table idle.

The accesses of the line SRAMs are given in the following table. The 1,901
enabled cycles hold the reads of the 1,338 read requests and the reads and
writes of the read-merge-write engine.

=====  ======  =======  ======  =====  =====
Bank   Edges   Enabled  Writes  Reads  Runs
=====  ======  =======  ======  =====  =====
0       7,899    1,305     465    840    849
1       7,899      351       0    351    322
2       7,899      245       0    245    222
total  23,697    1,901     465  1,436  1,393
=====  ======  =======  ======  =====  =====

A run is a stretch of consecutive enabled edges.

Expected saving
---------------

A gated pin is assumed to toggle only on its enabled cycles, at 1.345 pJ on
each edge, over the same 5,600.038 ns. A lane pin enabled 16 cycles in 32
then draws 1.35 mW instead of 2.85 to 2.87 mW. The pins of release 1.1 are
compared with release 1.0 in the following table (estimates). Rows are
rounded, the totals are not.

========================  ====  ==========  ==========  ===========
Gated pins                Pins  1.0 (mW)    1.1 (mW)    Saving (mW)
========================  ====  ==========  ==========  ===========
prediction hold, write       4       11.42        5.39         6.04
prediction hold, read        4       11.42        5.39         6.04
forward transpose, write     4       11.42        5.39         6.04
inverse transpose, read      4       11.42        5.39         6.04
line SRAMs                   3       11.38        0.91        10.47
total                       19       57.07       22.46        34.61
========================  ====  ==========  ==========  ===========

Gating the 19 pins saves 34.61 mW by this count, against the 30.24 mW that the aim
of 190 mW needs, and would bring the block to 185.6 mW at the workload. The
forward-transpose read, the inverse-transpose write and the multiplier table
stay on the lane clock, with 34.27 mW that gating would barely reduce. The
items that take the saving down are given in the following table.

=============================================  ============
Item                                           Power (mW)
=============================================  ============
saving by the count                                  +34.61
one edge more per enabled run, on all 19 pins         -2.02
19 clock gates, at most                               -0.05
second buffer for 12 register files            -0.2 to +0.2
saving left, at worst                                +32.34
needed for 190 mW                                    +30.24
=============================================  ============

A gate that takes an enable computed a cycle earlier and held through the
port's enable opens one cycle more per run. That costs 0.34 mW on each lane
port (701 runs on its four pins) and 0.67 mW on the line SRAMs (1,393
runs), 2.02 mW if every gate needs it. Each further cycle per run costs as
much again.

The 44 ICGx1 cells of run 12 draw 0.67 to 2.78 uW each at the workload, so
19 more take 0.05 mW at most. In the 1.0 layout each SRAM has one clock
buffer (``sram_clock_buffer_0`` to ``_18``), and the buffer of a register
file drives both its clock pins. A gate on one port of a register file
therefore needs a second buffer for that macro, 12 in all. Run 12 gives 34
uW for the buffer of a register file and 21 uW for a one-pin buffer at the lane
rate. The gated buffers toggle only with their pins, so the split changes
the clock network by 0.2 mW or less, more likely down than up.

At worst the saving is 32.3 mW, 2.1 mW above the aim, which puts release 1.1
at 187.9 mW or less at the workload.

Commands
--------

The tables of the first section were printed from the sign-off folder of run
12, in the build folder of that run, and the count was made in a separate worktree of
commit 8e2c3e1, as follows. The scratch monitor file is
``port_duty_monitor.sv``.

::

   python3 scripts/power_table.py build/signoff/organetto_tq
   git worktree add --detach rtl10 8e2c3e1
   cd rtl10
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module organetto_tq_tb -j 4 -o bench --Mdir obj \
     rtl/tq_pkg.sv $(ls rtl/*.sv | grep -v tq_pkg.sv) \
     tb/cells/ICGx1_ASAP7_75t_R.sv tb/macros/*.sv tb/tq_ref_pkg.sv \
     tb/organetto_tq_tb.sv port_duty_monitor.sv
   obj/bench +verilator+seed+1 +test=workload +seed=1 +period_ns=0.709

Not run
-------

No flow, sign-off or power analysis ran. The saving is derived from the
counts and the SRAM views, not computed by the sign-off power step on a gated
netlist, which waits for the 1.1 layout. The counts come from the RTL, and
were compared with the activity of the netlist only at the SRAM clock pins,
where the saving is taken and where they agree to the edge. The views charge a disabled edge as much as an
enabled one, and glitch power is left out, as in every sign-off power of
this block. The saving holds for these views alone, and a kit SRAM that
draws less on a disabled cycle would shrink it.
