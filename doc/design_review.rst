.. ============================================================================
.. design_review.rst    Review findings against the plan and their cover
.. ============================================================================

=========================================
Organetto-TQ design review
=========================================

The plan was reviewed against the requirements before design work, and
reviewed again after the scaling-list crossing and the ring were specified.
Each finding below was shown with a failing case, and the plan was changed or
the reason for no change recorded. Runs named +test=NAME are runs of the
top-level testbench (doc/plan.rst, section 10).

1 First review
==============

The findings of the first review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Inverse vertical pass first. At QP 32, flat list, one level of -1 at
       (1, 1) gives residual 4 at (1, 6) and 5 at (6, 1) in the standard's
       order, and the reverse in the plan's. About 15% of random sparse blocks
       differed.
     - high
     - Inverse transpose before the inverse row pass, a block buffer in flops,
       then the vertical pass emitting rows.
     - +test=known, and the reference model's order
   * - 2
     - Inverse intermediates of 16 bits. Source 1023 over prediction 0 at
       QP 0 gives DC 65,472, dequantized 65,470, and every pixel wraps to 0
       instead of 1023.
     - high
     - Dequantized values and inverse intermediates of 18 bits signed. The
       inverse transpose keeps the low 16 bits and the top bits in flops.
     - +test=extremes (flat 1023 over 0 and 0 over 1023 at QP 0 and 30)
   * - 3
     - Quant multiplier of 18 bits. Class 2 at QP mod 6 = 0 with list entry 1
       needs 335,552, which wraps to 73,408 and makes levels 4.6 times too
       small.
     - medium
     - 19-bit multiplier and the 8-bit weight in each table position. The
       dequantizer forms its scale from the weight.
     - +test=extremes (list entry 1 at QP 0)
   * - 4
     - One in-order read queue. A predictor holding ``nbr_rsp_ready`` low
       fills it, a line write can't enter, the collector holds row 7 and every
       lane stops, while the predictor waits on those rows.
     - medium
     - A read is accepted only with a free response slot, line writes never
       wait on reads, and ``rec_`` never depends on ``nbr_rsp_ready``.
     - +test=backpressure (``rec_`` with ``nbr_rsp_ready`` held low)
   * - 5
     - Toggle handshake for the list. A ring reset alone flips the request and
       the clk side writes entry 0 := 0, a clk reset alone leaves the ring side
       busy, and the outcome depends on the parity of earlier writes.
     - high
     - Four-phase handshake cleared on both sides by either reset, held data
       not written while pending, 50 ns minimum reset length.
     - +test=resets (each reset alone in each cycle of a commit)
   * - 6
     - ``in_ready`` high in the first cycle after reset with no table word
       written. During a drain the lane clock gates closed over table writes,
       and in shift the gate enable changed every cycle.
     - high
     - Flat fill of the tables before ``in_ready`` rises. Gate enabled while a
       block is in flight or a table is written, ``scan_en`` on its test
       enable.
     - +test=resets (a block in the first cycle that ``in_ready`` is high),
       scan shift simulation
   * - 7
     - List applied one ring frame at a time. About 200 blocks use a list that
       is neither the old nor the new one, and each apply waits on a drain that
       ``lvl_ready`` can block, stalling the chip's ring.
     - high
     - Shadow list that always accepts, a commit register with one crossing
       and one drain, status with pending and error, writes during a pending
       commit refused.
     - +test=commit (full traffic, ``lvl_ready`` held low, each block against
       exactly one list)
   * - 8
     - Stage budget of 575 ps. A scan flop takes about 97 ps to output and
       36 ps of setup, and the single round-and-saturate stage needs about
       560 ps.
     - medium
     - 505 ps a stage and 450 ps at an SRAM input or a clock-gate enable,
       rounding offset in the compressor tree, shift and saturation split.
     - placed timing at the slow corner with scan flops
   * - 9
     - Level slices about 100 um from the collector. The path to the pin takes
       about 285 ps of 298, and a forward slice at the pins makes
       ``lvl_ready`` enable 137 flops, missing by about 125 ps.
     - medium
     - Both slices of each link under its pins, the backward slice at the
       pins of an output link, and a registered hop from the collector.
     - port paths at the slow corner after placement
   * - 10
     - Cell area of 12,000 um2. About 24,000 scan flops alone take 8,750 um2,
       and at the first width the SRAM pin channels had only 4.4 um.
     - low
     - Outline from the measured area, channels sized from the pin counts
       (doc/plan.rst, section 6).
     - floorplan check of utilization and channel widths
   * - 11
     - Latency table without the lane input register and the bus registers,
       and without the pass added by the standard's inverse order.
     - low
     - Table corrected, within the 120-cycle bound with spare cycles.
     - ``FIGURE latency_cycles`` in every run without back-pressure
   * - 12
     - Early SRAM clock for hold. An early branch needs about 30 ps at the
       slow corner, half of the 60 ps skew.
     - low
     - Any offset stays within the 60 ps, measured over every sink of
       ``clk``.
     - skew script on the final layout

2 Second review
===============

The findings of the second review are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - Ring reset during a table update. A shadow reloaded with 16 while the
       clk side still reads it gives tables that hold neither list.
     - high
     - The clk side copies the shadow on the synchronized request, and the
       shadow is reloaded only once the synchronized acknowledge is low. A
       commit whose copy was taken completes whole.
     - +test=resets (ring reset in each cycle of a commit)
   * - 14
     - Clk reset during a pending commit. The tables return to flat and the
       acknowledge never comes, so pending stays set and every later list write
       is refused.
     - medium
     - The ring side clears pending and sets error when tables_ready falls
       while pending. The host commits again.
     - +test=resets (clk reset in each cycle of a commit)
   * - 15
     - Register order of the list. A host writing the list in parameter-set
       order into registers read as raster positions loads 60 of 64 weights at
       the wrong position.
     - medium
     - Register n holds zig-zag entry n, at raster index ZZ[n]
       (doc/interface.rst, section 5.3).
     - +test=ring (a list of distinct weights, checked per position)
   * - 16
     - 18-bit overflow of the dequantized coefficient. At QP 61 with weight 240
       at (2, 2), the coefficient 36,828 gives level 1 and d = 134,400, outside
       the range the standard allows.
     - high
     - The level is reduced by one in magnitude and d recomputed. The reduced
       level is sent and reconstructed. The model checks that one step always
       suffices.
     - +test=extremes, and the reference model's exhaustive check
   * - 17
     - Ring reset in mid-frame. A ring reset of this block alone after byte 2
       of a frame makes it take byte 3 as a destination, and every later frame
       is parsed out of step.
     - medium
     - None in logic, because frames have no start marker. Every ring node and
       the host's frame sender are reset together, and traffic restarts at
       byte 0.
     - +test=ring (reset in mid-frame with the sender reset too)
