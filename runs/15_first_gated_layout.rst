.. ============================================================================
.. 15_first_gated_layout.rst    First layout with SRAM port clock gates
.. ============================================================================

Run 15: first layout with SRAM port clock gates
===============================================

Release 1.1 gates the clocks of 19 SRAM ports (*Organetto-TQ
specification*, section 4.4). This run built the first layout with the
gates at commit 7f01f7c, from an empty build folder, and judged it with the
sign-off command's layout, timing and power checks. It decided that no
earlier gate enable was needed, that the tree attachment of the gates keeps
skew and hold within their targets, and that the saving reaches the 190 mW
aim.

Flow
----

Synthesis gave 143,032 cells with 34,904 registers (run 07, 1.0: 143,676), of
which 63 are clock gates (44 in 1.0). The clock-tree stage took the 31 SRAM
clock pins off the tree, 19 of them with their port gates, and after the
tree gave every pin its own BUFx16f buffer. Each port gate drives its pin's
buffer and hangs on the net into the parent of the nearest leaf buffer, one
level above where the buffer of 1.0 was tapped. The stage log lists each
attachment, for example::

   cts: 31 SRAM clock pins taken off, 19 of them behind port gates
   cts: u_line_store.g_bank\[1\].u_ram.u_macro u_line_store.g_bank\[1\].u_ram.u_gate.u_icg
        clocked by sram_clock_buffer_29 from clknet_4_7_0_clk, leaf 4.4 um away

Before repair the tree stage read -98.7 ps of setup at the slow corner
(1.0: -25.3 ps). The worst paths ran from the column pass's ``loading``
register of lane 1 through an under-sized inverter chain (211 ps of slew) to
the lane's ``quant_pending`` and ``quant_idle`` registers, launched 49 ps
later than they were captured. No path into a port gate's enable was among
the 20 worst. Repair after the tree met every path (+10.6 ps), and global
routing had no overflow. The flow ended the ECO stage at +8.1 ps of setup
and +9.3 ps of hold, with no router violation, so no gate needed an enable
computed a cycle earlier.

Sign-off checks
---------------

``signoff run --only slack,electrical,clocks,power,placement,routing,macros,sdc,constrained``
ran on the layout with four cores (31 minutes) and passed all nine checks::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  clocks       16 of 16 items passed
   figures: power_mw=184.85 setup_slack_ns=0.012939 hold_slack_ns=0.008939

The project checks all passed on the same layout. The spread of ``clk``
over every sink, each SRAM pin through its gate, is 49.9 ps without the
derates (1.0: 34.9 ps), and the SRAM pins span it, from the inverse-transpose
read of lane 0 at 305.3 ps to the forward-transpose write of lane 3 at
355.2 ps. ``check_sram_gates`` found 19 gated and 12 ungated pins and no
enabled cycle with a closed gate in the workload and commit runs.
``make sram_clocks`` lists the arrival and slew at each SRAM clock pin, its
buffer and its gate. The worst pin slew is 24.4 ps at the slow corner and
14.9 ps at the fast corner, against the pins' 227 ps limit, and the
electrical check found no pin over its limit at either corner. An excerpt
at the slow corner, in ps, follows.

::

   instance                                                     pin     pin_at pin_slew    buf_at buf_slew  gate_out  gate_at gate_slew
   g_lane[1].u_lane.u_pred_hold.u_macro                         wclk     370.7     23.2     331.2     40.7     330.8    288.9     50.7
   g_lane[1].u_lane.u_pred_hold.u_macro                         rclk     372.4     23.4     332.4     43.2     332.0    288.9     50.7
   u_line_store.g_bank[0].u_ram.u_macro                         clk      345.9     23.6     306.6     38.8     306.5    265.3     50.1
   g_lane[3].u_lane.u_back.u_transpose.u_store.u_macro          wclk     378.3     23.2     337.8     46.8         -        -        -
   g_lane[3].u_lane.u_back.u_transpose.u_store.u_macro          rclk     375.9     22.9     336.6     40.6     336.1    295.6     40.7
   sram clock pins 31, behind port gates 19, worst pin slew 24.4 ps

Power
-----

``scripts/power_table.py`` gives the power at the workload by part
(estimates, typical-only SRAM views) as follows.

=========================  ==========  =========
Part                       Power (mW)  Share (%)
=========================  ==========  =========
SRAMs                          105.48       57.1
registers                       41.53       22.5
clock network                   14.56        7.9
other logic                     23.29       12.6
total                          184.85      100.0
leakage, within the parts        2.54        1.4
=========================  ==========  =========

The SRAM power by macro type is given in the following table. The gated
register-file pins toggle at about 1,000 M edges per second, against 2,120
to 2,132 for the pins behind the lane gate alone, and the line SRAMs at 88
to 466, against 2,821 in 1.0.

=====================  =====  ===============  ===============  ============  ===============  ==========
Macro                  Count  Clock pins (mW)  Other pins (mW)  Leakage (mW)  Fixed load (mW)  Total (mW)
=====================  =====  ===============  ===============  ============  ===============  ==========
``fakeram_256x128``        3             0.91             0.02          0.39            12.00       13.32
``fakeram_256x64``         4            11.42             0.16          0.52            10.00       22.10
``fakeregfile_64x64``     12            44.40             0.11          1.55            24.00       70.05
total                     19            56.73             0.30          2.45            46.00      105.48
=====================  =====  ===============  ===============  ============  ===============  ==========

The figures of run 12 and this run are compared in the following table.

===============================  ==========  ==========
Figure                           run 12      run 15
===============================  ==========  ==========
setup, func, SS (ps)             +15.1       +12.9
hold, func, FF (ps)              +7.4        +8.9
clk spread, no derates (ps)      34.9        49.9
power at the workload (mW)       220.2       184.9
SRAM power (mW)                  140.1       105.5
clock network (mW)               15.5        14.6
synthesized cells                143,676     143,032
===============================  ==========  ==========

The cell counts are those of the synthesis reports, of run 07 for 1.0 (the
frozen RTL) and of this run. The saving is 35.4 mW. The SRAMs account for 34.6 mW of it, as run 14
expected, and the clock network for 0.9 mW, of which 0.16 mW is the SRAM
clock buffers, whose outputs now switch only with their pins. The registers
are unchanged and the other logic draws 0.14 mW more.

Not run
-------

This run left out the sign-off command's functional, equivalence, drop,
DRC and LVS checks, which run 16 covers on the same design.
