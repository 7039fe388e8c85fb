.. ============================================================================
.. design_review.rst    Review findings against the plan and their cover
.. ============================================================================

=========================================
Organetto-TQ design review
=========================================

The plan was reviewed against the requirements before design work,
reviewed again after the scaling-list crossing and the ring were specified,
reviewed a third time for the power recovery of release 1.1, a fourth time
for the rounding offset of release 1.2, a fifth time for the 1.6 GHz
grade of release 2.0, a sixth time for the spare cells of release 2.1 and
a seventh time for the ring refusal of release 2.2. Each finding below was
shown
with a failing case, and the plan was changed or the reason for no change
recorded. Bench runs are runs of the top-level
testbench, selected by ``+test=NAME`` (*Organetto-TQ specification*,
section 10.1). Model tests are tests of model/test_model.py. Runs are those
in runs/. Run 03 is a synthesis of the reworked lane buffers, run 04 its
placement, run 12 the whole sign-off run of the release 1.0 layout and run
14 the power baseline of release 1.0. Run 15 is the first layout of release
1.1 with the sign-off command's checks on it, and run 16 the whole sign-off
run of release 1.1.

1 First review
==============

The findings of the first review are listed in the following table. All of
them are fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 6 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 1
     - Inverse vertical pass first. At QP 32, flat list, one level of -1 at
       (1, 1) gives residual 4 at (1, 6) and 5 at (6, 1) in the standard's
       order, and the reverse in the plan's. About 15% of random sparse blocks
       differed.
     - high
     - Inverse transpose before the inverse row pass, a block buffer in flops,
       then the vertical pass emitting rows.
     - fixed
     - Bench run known (tests/cases/inverse_order.hex). Model tests
       test_inverse_order_from_levels and test_inverse_order_block.
   * - 2
     - Inverse intermediates of 16 bits. Source 1023 over prediction 0 at
       QP 0 gives DC 65,472, dequantized 65,470, and every pixel wraps to 0
       instead of 1023.
     - high
     - Dequantized values and inverse intermediates of 18 bits signed. The
       inverse transpose keeps the low 16 bits and the top bits in flops.
     - fixed
     - Bench runs extremes and known (flat_extremes.hex). Model test
       test_flat_extremes.
   * - 3
     - Quant multiplier of 18 bits. Class 2 at QP mod 6 = 0 with list entry 1
       needs 335,552, which wraps to 73,408 and makes levels 4.6 times too
       small.
     - medium
     - 19-bit multiplier and the 8-bit weight in each table position. The
       dequantizer forms its scale from the weight.
     - fixed
     - Bench runs extremes (all-1 list) and known (entry_one.hex). Model
       tests test_entry_one_needs_19_bits and test_list_entry_one.
   * - 4
     - One in-order read queue. A predictor holding ``nbr_rsp_ready`` low
       fills it, a line write can't enter, the collector holds row 7 and every
       lane stops, while the predictor waits on those rows.
     - medium
     - A read is accepted only with one of 4 free response slots, line writes
       never wait on reads, and ``rec_`` never depends on ``nbr_rsp_ready``.
     - fixed
     - Bench run stall_nbr (``rec_`` rows counted while ``nbr_rsp_ready`` is
       held low).
   * - 5
     - Toggle handshake for the list. A ring reset alone flips the request and
       the clk side writes entry 0 := 0, a clk reset alone leaves the ring side
       busy, and the outcome depends on the parity of earlier writes.
     - high
     - Four-phase handshake cleared on both sides by either reset, held data
       not written while pending, 50 ns minimum reset length.
     - fixed
     - Bench runs reset_clk, reset_ring and reset_both (each reset at steps
       across every phase of a commit).
   * - 6
     - ``in_ready`` high in the first cycle after reset with no table word
       written. During a drain the lane clock gates closed over table writes,
       and in shift the gate enable changed every cycle.
     - high
     - Flat fill of the tables before ``in_ready`` rises. Lane gate enabled
       in reset, on a table write and while a block is in flight, ``scan_en``
       on the test enable of every gate.
     - fixed
     - Bench runs reset_clk and reset_both (a block in the first cycle that
       ``in_ready`` is high, exactly 2,118 cycles after the release). The
       scan shift simulation through the 8 chains of run 12.
   * - 7
     - List applied one ring frame at a time. About 200 blocks use a list that
       is neither the old nor the new one, and each apply waits on a drain that
       ``lvl_ready`` can block, stalling the chip's ring.
     - high
     - Shadow list that always accepts, a commit register with one crossing
       and one drain, status with pending and error, writes during a pending
       commit refused.
     - fixed
     - Bench run commit (full traffic, ``lvl_ready`` held low, writes while
       pending, each block against exactly one list).
   * - 8
     - Stage budget of 575 ps. A scan flop takes about 97 ps to output and
       36 ps of setup, and the single round-and-saturate stage needs about
       560 ps.
     - medium
     - 505 ps a stage and 450 ps at an SRAM input or a clock-gate enable,
       rounding offset among the partial products, shift and clamp in their
       own stage.
     - fixed
     - Run 04, placed timing at the slow corner with scan flops, worst setup
       slack +12.6 ps with ideal clocks.
   * - 9
     - Level slices about 100 um from the collector. The path to the pin takes
       about 285 ps of 298, and a forward slice at the pins makes
       ``lvl_ready`` enable 137 flops, missing by about 125 ps.
     - medium
     - Both slices of each link under its pins, the backward slice at the
       pins of an output link, and a registered hop from the collector.
     - fixed
     - Run 04, port paths within the same placed timing.
   * - 10
     - Cell area of 12,000 um2. About 24,000 scan flops alone take 8,750 um2,
       and at the first width the SRAM pin channels had only 4.4 um.
     - low
     - Outline from the synthesized area, channels of at least 4.32 um with
       the spare width of each lane (*Organetto-TQ specification*,
       section 6).
     - fixed
     - Run 04, floorplan from 20,039 um2 of cells, channels of 9.67 um.
   * - 11
     - Latency table without the lane input register and the bus registers,
       and without the pass added by the standard's inverse order.
     - low
     - Table rebuilt from the RTL, 97 of 120 cycles.
     - fixed
     - ``FIGURE latency_cycles`` in every bench run without back-pressure
       (97).
   * - 12
     - Early SRAM clock for hold. An early branch needs about 30 ps at the
       slow corner, half of the 60 ps skew.
     - low
     - Any offset stays within the 60 ps, measured over every sink of
       ``clk``. Each SRAM is clocked from a buffer of its own, driven from
       the parent of the nearest leaf buffer, since on a leaf net it was
       140 ps late.
     - fixed
     - Skew check, 34.9 ps at the slow corner in run 12.

2 Second review
===============

The second review found five cases. Four are fixed in the design, and the
fifth is met by a rule for every node of the ring. The findings are listed in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 8 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 13
     - Ring reset during a table update. A shadow reloaded with 16 while the
       clk side still reads it gives tables that hold neither list.
     - high
     - The clk side copies the shadow on the synchronized request, and the
       shadow is reloaded only once the synchronized acknowledge is low. A
       rebuild that has started completes from the clk-side copy, and the
       list is applied whole.
     - fixed
     - Bench runs reset_ring and reset_both (a ring reset at steps across
       every phase of a commit).
   * - 14
     - Clk reset during a pending commit. The tables return to flat and the
       acknowledge never comes, so pending stays set and every later list write
       is refused.
     - medium
     - A clk reset while pending sets the sticky error and clears pending,
       and list and commit writes are refused until tables_ready is 1.
     - fixed
     - Bench run reset_clk (a clk reset at steps across every phase of a
       commit).
   * - 15
     - Register order of the list. A host writing the list in parameter-set
       order into registers read as raster positions loads 60 of 64 weights at
       the wrong position.
     - medium
     - Register n holds zig-zag entry n, at raster index ZZ[n]
       (*Organetto-TQ interface*, section 5.3).
     - fixed
     - Bench run known with the standard's default list and an asymmetric
       ramp list (default_list.hex, ramp_list.hex). Model test
       test_default_list_registers.
   * - 16
     - 18-bit overflow of the dequantized coefficient. At QP 61 with weight 240
       at (2, 2), the coefficient 36,828 gives level 1 and d = 134,400, outside
       the range the standard allows.
     - high
     - The dequantized value is kept within 18 bits by reducing the level by
       one in magnitude, and one step always suffices. A block whose inverse
       would still leave 18 bits at any intermediate is sent as its DC level
       alone, which a decoder rebuilds within range (*Organetto-TQ
       specification*, section 2.9). Its level rows wait in a level buffer
       of 7 pairs for the verdict.
     - fixed
     - Bench run known (rule18_w183.hex, rule18_w182.hex, inverse_wrap.hex,
       inverse_wrap_flat.hex, range_fallback.hex, range_stages.hex and
       range_outputs.hex, 219 played blocks falling back, one block for
       every reachable butterfly output). Model tests test_rule_reduces_level,
       test_rule_keeps_level_and_carries and test_one_step_suffices, and
       ``InverseRangeTest``. model/derive_widths.py ``--every-coefficient``
       (10,571,377,920 cases) and ``--search`` (638 of 76,800 blocks fall
       back).
   * - 17
     - Ring reset in mid-frame. A ring reset of this block alone after byte 2
       of a frame makes it take byte 3 as a destination, and every later frame
       is parsed out of step.
     - medium
     - None in logic, because frames have no start marker. Every ring node
       and the host's frame sender are reset together, and traffic restarts
       at byte 0.
     - specified
     - Bench run reset_ring (a ring reset at each byte position of a frame,
       with the sender reset too).

3 Review of release 1.1
=======================

The plan of release 1.1, which gates the clocks of SRAM ports to lower the
power at the workload (*Organetto-TQ specification*, section 1.5), was read
against the requirements and the released design by a reviewer who had no
part in it. The four findings are listed in the following table. All of them
are fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 6 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 18
     - Clock gate in place of the SRAM's own BUFx16f. The ICGx1, which is
       never sized, would take 180 to 196 ps into the 25 fF pin at the slow
       corner with a rise slew of 357 to 385 ps, over the pin's 227 ps limit.
       Every gated pin would arrive about 145 ps late against 60 ps of skew,
       and about 55 ps late at the fast corner, which would take hold into
       lane 1's inverse transpose to about -47 ps.
     - high
     - Every SRAM clock pin keeps a BUFx16f of its own. The gate drives that
       buffer and is tapped one tree level higher, on the net into the parent
       of the nearest leaf buffer, so the pin arrives with the registers. The
       net from gate to buffer lies above the leaf buffers and routes on M6
       and M7 like the other trunk nets (*Organetto-TQ specification*,
       section 6.8).
     - fixed
     - Skew, slew and hold at both corners on the 1.1 layout: the skew check
       and the sign-off command's slack, clock and electrical checks in run
       15, and the whole sign-off run 16.
   * - 19
     - Register polarity for a lower cell count. The plan let synthesis store
       registers inverted, aiming at 125,000 cells. Run 03 had already relaxed
       the register policy and saved only 3,505 cells (2.6%), because the
       inverting twins of the AO and OA gates that drive most flops exist only
       in the barred xp sizes. Removing inverters on flop-to-flop paths would
       also cost hold buffers at the fast corner.
     - high
     - Register polarity and the cell aim are dropped. Release 1.1 keeps the
       netlist size, die and pins of release 1.0.
     - fixed
     - The sign-off command's count of the synthesized netlist, 143,013
       cells in run 16 against 143,657 in run 12.
   * - 20
     - Power aim at the ceiling of the saving. A lane's forward-transpose read
       and inverse-transpose write are enabled on 32 of the 32 cycles of a
       block, so gating them saves nothing. The other gates save about 36 mW
       at most by the workload's activity, against the 35.2 mW that an aim of
       185 mW needed, before the gates' own power.
     - medium
     - Those two ports stay ungated, 19 pins are gated, and the aim is
       190 mW. Run 14 counts a saving of 34.6 mW on the 19 pins.
     - fixed
     - The sign-off power of the 1.1 layout, with the SRAM power by macro
       against run 12 (runs 15 and 16, scripts/power_table.py).
   * - 21
     - Port enables combinational and late for a gate. Only the
       forward-transpose write enable comes from flops, and the others are
       decoded from counters and room terms. A gate's latch needs its enable
       about 65 ps before a parent edge that comes about 40 ps before the
       SRAM pin, so a gate enable has about 50 ps less than the 450 ps of an
       SRAM input.
     - medium
     - A gate enable gets about 400 ps, and a port whose enable does not fit
       gives its gate an enable computed a cycle earlier. None needs one,
       because every enable had at least 90 ps of slack into its SRAM pin on
       the layout of run 12 (*Organetto-TQ specification*, section 8.1).
     - fixed
     - The SRAM gate check (``make check_sram_gates``) and its self-test,
       which forces lane 1's prediction-hold write gate closed. The setup
       slack of the 1.1 layout in runs 15 and 16.

4 Review of release 1.2
=======================

The plan of release 1.2, which makes the quantizer's rounding offset
programmable and is made as a functional ECO on the release 1.1 database
(*Organetto-TQ specification*, sections 1.6 and 6.10), was read against the
requirements and the released design by a reviewer who had no part in it.
The four findings are listed in the following table. All of them are fixed
in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 6 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 22
     - Slice-0 sum overflow. With a flat list at QP 60 to 63, R = 31 and a DC
       magnitude of 65,472, abs(c) times MF[6:0] and the offset row pass 2^26.
       The model gives level 13, and a 26-bit slice-0 sum wraps and gives 12.
     - high
     - The stage-1 slice-0 sum is 27 bits wide, and the width derivation
       bounds it with the offset row (*Organetto-TQ specification*, sections
       2.8 and 3.7).
     - fixed
     - The largest-sum case of the patched testbench (QP 60 to 63, R = 31,
       both signs), and model/derive_widths.py.
   * - 23
     - Offset select on the worst path. Taking R from the multiplier-table
       word puts the zero test, the placement of R by s and the select
       against the constant behind the table read register, which starts
       the worst setup path into the slice-0 sum, and the copied cone loses
       the short wires of release 1.1.
     - medium to high
     - R travels with the table writes into a lane register, which changes
       only between blocks. The offset is registered one cycle ahead from the
       block shift of the next tag, so the offset row starts at flops and
       never at the table read register.
     - fixed
     - Setup of the ECO layout at the slow corner, with the worst path
       through the slice-0 sum in the run record.

       In run 20 the ECO layout has +8.7 ps of setup at the slow corner,
       and the worst path through the slice-0 sum +10.3 ps, from the
       column stage's ``beat_magnitude[7]`` of lane 1. The worst path into
       the offset registers has +19.1 ps and starts at the beat counter.
   * - 24
     - ECO cell estimate and goal too low. Copying the fan-in cone of a
       changed register copies the whole multiply behind each slice-0 sum
       and the ring's read mux behind the answer byte, so the ECO adds and
       removes several times the growth of the netlist, and a goal set from
       that growth would fail on a correct ECO.
     - medium
     - The goal is at most 8,000 cells added. A gate built exactly as a
       release 1.1 gate from matching inputs is not copied, which keeps the
       copied cones small.
     - fixed
     - The sign-off figures ``cells_added`` and ``cells_removed``, and the
       ECO stage's report of copied, removed and placed cells.

       In run 19 the stage copied 5,928 cells, took out 4,277 gates of the
       old slice-0 cones, swept 1,288 and moved no cell of the start.
   * - 25
     - Nearest-chain stitching. The scan flops invert, so 5 new flops in the
       ring chain would make it shift inverted, and a clk flop next to the
       ring shadow could join the ring chain.
     - low
     - New flops join chains of their own clock in pairs. The ring domain
       has 5 new flops, so one scan-path inverter follows the last of them.
     - fixed
     - The scan shift check through every chain of the ECO layout.

       In run 20 the 8 chains hold 4,896 to 5,004 flops on ``clk`` and
       639 on ``ring_clk``, each with an even count of inverting cells.

5 Review of release 2.0
=======================

The plan of release 2.0, the 1.6 GHz grade with the function and interface
of release 1.2 closed at 625 ps (*Organetto-TQ specification*, section
1.7), was read against the requirements and the released design by a
reviewer who had no part in it. The five findings are listed in the
following table. All of them are fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 6 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 26
     - The level buffer has no spare cycle. A block's range verdict comes 62
       cycles after its first level pair is reserved, and pair 0 is released
       exactly when block n + 2 reserves its pair 0. One more quantizer
       stage and one more dequantizer stage move the verdict to 64, and each
       lane falls to one block per 33 cycles, 7.76 samples per cycle.
     - high
     - The level buffer is sized from the cycles added before the verdict:
       8 stored pairs for a verdict up to 70 cycles after the first
       reservation (specification, section 3.4). Release 2.0 adds 3 cycles,
       so the verdict comes at 65.
     - fixed
     - The lane bench's cycles per block and the top-level bench's
       throughput on the 2.0 RTL.

       The lane bench gives 32.00 cycles per block with its rows always
       taken and 33.00 in steady state with its collector model, as on the
       1.2 RTL, and the workload run gives 8.000 samples per cycle. With 7
       pairs the lane bench gives 33.50 at a verdict of 65, and a bench run
       with the quantizer stages alone gave 7.772 samples per cycle.
   * - 27
     - The locked bench holds the interface's cycle counts. A hop on the
       dispatcher-to-lane bus delays row 0 to edge 3 and the lane clock to
       edge 4, a fifth response slot gives 7 reads outstanding, and a hop on
       the table builder's bus gives 2,119 cycles to ready.
     - high
     - The counts are part of the interface that 2.0 keeps, and every new
       stage lies inside a lane or is absorbed. The input buffer, table
       builder and read port gained no cycle at their ports, and the
       dividers' new schedule ends the build at the same edge.
     - fixed
     - The locked bench, unchanged, with its lane clock run, on the 2.0
       RTL and netlist.

       All 12 runs pass on the RTL with 2,118 cycles from reset to
       ``in_ready`` and a commit crossing of 1,510 ns, as on the 1.2 RTL,
       and the project's lane clock and SRAM gate checks pass.
   * - 28
     - The level output path does not fit 214 ps. ``lvl_data`` is the
       backward slice's mux, whose select drives 136 bits, and ``lvl_valid``
       has the synchronized reset in its path: about 237 ps before any wire.
     - medium
     - Every output port of ``clk`` is a flop of the forward slice at its
       pins, with the backward slice behind it, and the valid and ready flops
       clear on ``rst_n`` at their own reset pins (specification, sections
       1.2 and 5.2).
     - fixed
     - The port budget items of the grade's sign-off slack, with the worst
       output path of each link in the run record.

       In run 25 every port budget passes, and the ``lvl_`` outputs keep
       82.8 ps of their 214 ps from their flops, where run 22 read
       -44.4 ps through the backward slice's mux. A first version that
       gated the valid outputs with ``rst_n`` after their flops missed
       its 235 ps from the ``rst_n`` pin by 23.3 ps (run 24).
   * - 29
     - The stage budget and its measurement were too kind. The budget left
       out 10 ps of local skew, and a table taken at placement with ideal
       clocks would read a path of 430 ps of logic as passing, while the
       tree costs up to 60 ps of launch-to-capture skew.
     - medium
     - The threshold is 426 ps into a flop and 380 ps into an SRAM input or
       a gate enable, and the table that decides the RTL changes is taken
       after the clock tree and its repair.
     - fixed
     - Run 22, whose table is in the specification, section 1.7. After the
       tree and its repair the worst slack was 29 ps worse than after
       placement, -54.4 ps against -25.6 ps.
   * - 30
     - The grade raised the cell ceiling to 310,000, against 170,000 for
       1.x, while 145,000 cells already need about 23 GB for sign-off.
     - medium
     - The grade's limits keep 170,000 cells.
     - fixed
     - The synthesized cell count of every synthesis of the grade: 148,318
       for the 1.2 RTL (run 22) and 158,017 for the 2.0 RTL (runs 24 and
       25).

6 Review of release 2.1
=======================

The plan of release 2.1, spare cells added to the routed 2.0 layout as a
base for metal-only fixes (*Organetto-TQ specification*, section 6.11), was
read against the requirements, the released design and the sign-off
command's help by a reviewer who had no part in it. The five findings are
listed in the following table. All of them are fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 6 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 31
     - A spare flop with its clock tied low fails the timing check. A scan
       flop with clock, data, scan-enable and scan-in tied to a tie-low cell
       leaves one unclocked register pin in ``check_setup``, which case
       analysis and disabled arcs do not remove, so about 200 spare flops
       would keep the release open.
     - high
     - Each spare flop's clock pin joins the leaf net of the nearest flop,
       with only data, scan-in and scan-enable tied. The new sinks stand
       under the ``[frozen]`` exception, skew and fast-corner hold are timed
       again, and the power goal is 2.0 plus 1% (225.3 mW).
     - fixed
     - The sign-off items ``constrained``, slack and clocks and the
       project's skew check on the 2.1 layout.

       In run 28 ``constrained`` and clocks passed with 268 spare flops on
       leaf nets, skew was 44.5 ps over 42,079 sinks, and hold at the fast
       corner +1.5 ps. In run 29 two spare flops on the level port's leaf
       net took that hold to -0.07 ps. Those leaf nets now take no spare
       flop, and run 30 read +0.7 ps. Run 31, the whole sign-off of
       that layout, passed slack, ``constrained`` and clocks with hold
       +0.7 ps at the fast corner and skew 44.5 ps over 42,079 sinks.
   * - 32
     - The grid alone leaves the SRAM channels out of reach. With anchors
       on a 20 um grid and those on a macro dropped, the feet of the line
       and lane channels lie 31 to 43 um from the nearest group.
     - medium
     - An anchor on a macro moves to the nearest free site, and groups are
       added where a cell stays beyond the reach.
     - open
     - The reach figures of ``check_spares`` on the 2.1 layout
       (specification, section 6.11).

       In runs 28, 29 and 31, 24 anchors moved off macros and 6 groups were
       added. Ten of twelve types reach every cell within 30 um. The scan
       flop reaches within 42.8 um, where the 2.0 fill allows 40.0 um at
       best at the feet of the lane channels, and the OAI21 misses by 1.6
       um in lane 3's first channel.
   * - 33
     - The utilization target was counted on the wrong area. The floorplan
       check divides the synthesized area by the core (0.626), while the
       placed design already fills about 0.73 of the core before any spare.
     - medium
     - The floorplan check keeps its measure, which spares do not change,
       and reports the placed utilization with and without spares beside
       it.
     - fixed
     - The floorplan check on the 2.1 layout: 0.626 by the synthesized
       area, 0.735 placed with spares and 0.730 without (runs 27 to 29 and 31).
   * - 34
     - The project checks would not read the 2.1 layout, and the floorplan
       check's chain target would fail on it, because about 200 more scan
       flops are on no chain.
     - medium
     - Every check that reads a layout reads the 2.1 DEF. The floorplan
       check leaves out flops with the spare prefix, and its self-test
       takes the prefix off one spare flop, which must fail. The four-state
       reset check reads only the synthesized netlist, which the stage does
       not change.
     - fixed
     - ``make check_floorplan`` and ``make check_floorplan_selftest`` on
       the 2.1 layout: 42,415 of 42,415 scan flops on 8 chains, 268 spare
       flops left out, and the renamed flop fails the chain target.
   * - 35
     - Make could bring the 2.0 database back over the spares, if the stage
       wrote the final database in place, and the ``[frozen]`` start would
       be overwritten.
     - low
     - The stage writes into build/flow/spare/, the 2.0 final database
       stays as the ``[frozen]`` start, and the sign-off files, GDS, views
       and checks point at the new folder.
     - fixed
     - The GDS of run 28 and the ``[frozen]`` check.

       The GDS of run 28 holds 134 more TIELOx1, 268 more SDFHx1 and 134
       XOR2xp5 of the LVT flavour than the 2.0 GDS, and the ``[frozen]``
       check of runs 28, 29 and 31 compared the 2.1 layout with the
       untouched 2.0 final database (2,278 cells added, none moved or
       removed).

7 Review of release 2.2
=======================

The plan of release 2.2, writes to unused ring addresses refused and
recorded in a new status bit, made as a metal-only change of the 2.1
layout (*Organetto-TQ specification*, sections 1.9 and 6.12), was read
against the requirements, the released design, its testbench and checks,
and the sign-off command's help by a reviewer who had no part in it. The
four findings are listed in the following table. All of them are fixed in
the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 28 8 26 6 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Status
     - Covered by
   * - 36
     - The planned testbench patch fails the correct change and passes a
       wrong one. The 1.2 testbench checks status bits 7:3 = 0 and clears
       ``error`` by writing 2, so once a write to 0x43 sets bit 3 every
       later status read fails, while no planned test reads bit 3 after a
       refusal for an old cause, so a change in which bit 3 follows every
       refusal would pass.
     - medium
     - The patched testbench models bit 3 on every status read and checks
       bits 7:4 = 0, and shows that old-cause refusals, reads of unused
       addresses and frames for other nodes leave bit 3 at 0. A patch in
       which bit 3 follows every refusal must make it fail.
     - fixed
     - ``make ring_bench`` and ``make ring_bench_fault``, and the sign-off
       command's bench and gate simulation with the 2.2 configuration.

       In run 34 the patched testbench passed its 12 runs on the patched
       RTL and on the ECO netlist, and failed in the runs ``commit``,
       ``reset_both`` and ``reset_clk`` on the patch in which bit 3 follows
       every refusal.
   * - 37
     - The floorplan and spare checks fail a correct 2.2 layout. The
       floorplan check walks 42,416 chained flops but counts 42,415 scan
       flops without the spare prefix, and its self-test may rename the
       used spare. The spare check requires every earlier net's wiring to
       be kept, while the change cuts 2.1 nets.
     - medium
     - The floorplan check counts a spare flop whose scan input has left
       its tie net as a chained scan flop, and its self-test renames an
       unused one. The spare check compares with the 2.1 layout and exempts
       exactly the spares and nets of the change list.
     - fixed
     - ``make check_floorplan``, ``make check_floorplan_selftest``, ``make
       check_spares`` and ``make check_spares_selftest`` on the 2.2 layout.

       In run 34 the floorplan check counted 42,416 of 42,416 scan flops on
       8 chains, 1 of them taken from the spares, and failed once an unused
       spare flop lost its prefix. The spare check found the 20 used
       spares, 66 connections and 4 cuts of the change list and kept
       185,909 other nets, and failed on a copy with a wire moved on an
       unlisted net and on one with an unused spare's output joined.
   * - 38
     - Nothing holds chain 7 to its length and polarity. The scan shift
       check takes each chain's length and inversion from the layout under
       test, so a missing polarity inverter or a wrong splice passes.
     - medium
     - The chains are held to a committed table (chains 0 to 6 at 5,968
       flops, uninverted, chain 7 at 640 flops, inverted), and a copy of
       the 2.2 layout without the polarity inverter must fail.
     - fixed
     - ``make check_scan`` and ``make check_scan_selftest`` with
       tests/cases/scan_chains.txt.

       In run 34 every chain equalled the table and the shift passed. The
       copy without the polarity inverter shifted chain 7 uninverted and
       failed the table, and the 2.1 layout failed it with 639 flops.
   * - 39
     - Two planned cases cannot happen. The pending-commit refusal covers
       only list, rounding and commit writes, so an unused-address write
       during a pending commit has one cause, not two. After a ring reset
       ``ring_in_ready`` first rises 2 ``ring_clk`` cycles after the
       release, and a frame is 5 bytes, so no access falls in the first
       cycle.
     - low
     - The plan states the single cause with the same outcome. The
       testbench refuses a list write for two old causes at once (pending
       and data 0), which sets bit 1 and not bit 3, and sends an
       unused-address write as the first frame accepted when
       ``ring_in_ready`` first rises.
     - fixed
     - The runs ``commit``, ``reset_ring`` and ``reset_both`` of the
       patched testbench, which passed in run 34.
