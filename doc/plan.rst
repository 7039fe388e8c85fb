.. ============================================================================
.. plan.rst    Organetto-TQ specification
.. ============================================================================

=========================================
Organetto-TQ specification
=========================================

Organetto-TQ is the luma 8x8 transform, quantization and reconstruction block
of an H.264 High 4:2:2 Intra encoder for 10-bit video. It is written in
SystemVerilog for ASAP7 and is implemented as one flat level named
``organetto_tq`` with 19 SRAMs. Release 2.0 runs at 1.6 GHz (625 ps), and
releases 1.0 to 1.2 at 1.41 GHz (709 ps). At ``LANES`` = 4 release 1.1
synthesizes to 143,032 cells in run 15 (section 1.4). Release 1.1 gates
the clocks of 19 SRAM ports to lower the power of release 1.0, and is the
same at its boundary (section 1.5). Release 1.2 makes the quantizer's
rounding offset programmable from the register ring, and is made as a
functional ECO on the layout of release 1.1 (section 1.6). Release 2.0 is
the 1.6 GHz grade of release 1.2, with pipeline stages added in the lanes
and flops at every output port of ``clk`` (section 1.7). Release 2.1 adds
spare cells to the 2.0 layout (section 1.8), and release 2.2 refuses ring
writes to unused addresses, made as a metal-only ECO on the 2.1 layout
(section 1.9). The ports, registers and ordering rules are given in
*Organetto-TQ interface*, and the notes for the encoder top in
*Organetto-TQ integration notes*.

The block produces no bitstream. Entropy coding, prediction and chroma are
done by other blocks, and chroma's 4x4 path is a separate block.


1 Design
========

1.1 Data flow
-------------

Rows of source and prediction pixels enter at ``in_``, one row of eight 10-bit
samples of each per cycle. A dispatcher deals whole blocks round-robin to
``LANES`` identical lanes, so block n goes to lane n modulo ``LANES``. Each lane
forms the residual, runs the forward transform through a transpose, quantizes,
dequantizes, runs the inverse transform through a second transpose, adds the
prediction and clips. A collector returns reconstructed rows at ``rec_`` and
level rows at ``lvl_``, each in issue order. The two outputs are coupled
through the lanes, so a low ready at one stops the other once the lanes are
full (section 3.1).
Row 7 of every lower block of a macroblock is also written into a neighbor-line
store, which the predictor reads at ``nbr_req_`` and ``nbr_rsp_``. The intra
luma 8x8 scaling list and the rounding offset arrive over the chip's register
ring on ``ring_clk``. A table builder turns the list into per-lane multiplier
tables and hands the offset to the lanes with the table writes.

::

    in_ --> slices --> dispatcher --+--> lane 0 --+--> collector --> slices --> rec_
                                    +--> lane 1 --+        |     --> slices --> lvl_
                                    +--> lane 2 --+        |
                                    +--> lane 3 --+        v
                                         ^           line store <--> nbr_req_, nbr_rsp_
                                         |
    ring_in_ --> ring stage --> shadow list and offset --commit--> table builder
    ring_out_ <-- ring stage

1.2 Units
---------

The units and their storage are listed in the following table.

===============  ==========================================================  =================================
Unit             Function                                                    Storage
===============  ==========================================================  =================================
port slices      forward and backward register slice on every link, ready    flops
                 flops at the ``clk`` pins
dispatcher       deals blocks round-robin, holds input during a commit       flops
lane             residual, forward transform, quantizer, dequantizer,        3 x 64x64 1R1W, 1 x 256x64 1P,
                 inverse transform, reconstruction and clip                  row, level and block buffers
collector        returns rows in issue order, hands row 7 to the line store  flops
line store       line columns, read-merge-write of 12-pixel words, reads     3 x 256x128 1P
ring stage       frame decode, pass-through, answers, status                 flops
scaling list     shadow list and offset, commit crossing, table builder      flops
wrappers         SRAMs, clock gates, synchronizers, reset synchronizers      macros and cells
===============  ==========================================================  =================================

The link slices are the forward and backward register slices of clash-protocols,
module Protocols.Df (``registerFwd`` and ``registerBwd``). The forward slice
registers valid and data, and the backward slice registers ready with a skid
register. Every link has both, placed under its pins.

The forward slice loads its data register whenever it can take an item,
whether or not valid is high, and the skid register of the backward slice
follows its input while it is empty. An input port's valid therefore never
drives the enable of a data bit, and neither does a ready input that meets a
backward slice. Data carries meaning only while its valid is high, so the
transfers at the ports are unaffected.

On every link of ``clk`` the forward slice sits at the pins, with the
backward slice behind it, so every input port drives flops and every output
port leaves a flop through its port buffer. A ready output is a flop of its
own that holds the readiness of the link's slices for the next cycle, and a
ready input is the load enable of the forward slice at its pins. The flop of
each valid and ready output of ``clk`` clears on ``rst_n`` at its own reset
pin (section 5.2).
The ports are built as given in the following table.

================================  ==================================================================
Port                              Structure
================================  ==================================================================
``in_valid``, ``in_data``         forward slice, and ``in_valid`` also selects the next value of
                                  the ``in_ready`` flop
``in_ready``                      flop holding the readiness of the input slices in the next
                                  cycle, low until tables-ready
``rec_valid``, ``rec_data``       forward slice
``rec_ready``                     enable of the 88 data flops and the valid flop of the forward
                                  slice, and the skid flag of the backward slice
``lvl_valid``, ``lvl_data``       forward slice, with the data register clocked through
                                  ``u_lvl_gate``
``lvl_ready``                     enable of ``u_lvl_gate`` and of the valid flop, and the skid
                                  flag of the backward slice
``nbr_req_`` inputs               forward slice, and ``nbr_req_valid`` also selects the next value
                                  of the ``nbr_req_ready`` flop
``nbr_req_ready``                 flop holding the readiness of the request slices and a free
                                  response slot in the next cycle
``nbr_rsp_`` outputs              forward slice
``nbr_rsp_ready``                 enable of the 125 data flops and the valid flop of the forward
                                  slice, and the skid flag of the backward slice
================================  ==================================================================

A ready flop takes its next value from the backward slice's readiness in the
next cycle (``in_ready_next``) and from whether a transfer fills the forward
slice at the edge, so it equals the combinational ready of release 1.2 in
every cycle. The line store counts a read's slot a cycle after the pins take
it and gives flags for one and for two free slots, between which the
``nbr_req_ready`` flop chooses. The level data register has a clock gate of
its own, ``u_lvl_gate``, because ``lvl_ready`` has the shortest budget of the
ready inputs (section 8.2) and would otherwise drive the enables of 136
flops.

The ring links keep the slices of release 1.2, the forward slice at the input
pins and the backward slice at the output pins, because their budget is 5 ns.
Their valid and ready outputs are gated by the synchronized ``ring_rst_n``.

1.3 Throughput and lanes
------------------------

A lane takes one block of 64 samples per 32 cycles, so each lane carries
2 samples per cycle and four lanes carry 8 samples per cycle. That is the full
rate of ``in_``, one row per cycle, or 8 x 1.6 GHz = 12.8 Gsample/s in release
2.0 (8 x 1.41 GHz = 11.28 Gsample/s in release 1.2), and the workload run of
the top-level bench measures exactly 8.000 samples per cycle.

Luma of 8K (7680 x 4320) at 120 frames per second is 3.98 Gsample/s, and the
camera's two-pass constant-size encode runs every picture twice, which gives
7.96 Gsample/s. Four lanes leave 38% of their rate in reserve at 1.6 GHz,
and left 29% at 1.41 GHz. ``LANES`` is
accepted from 2 to 4, but the block is built with 4. Three lanes would carry
6 samples per cycle, below the 8 samples per cycle of the throughput target,
so the size was not reduced when synthesis came out larger than planned.

1.4 Size
--------

The plan assumed about 85,000 cells. The synthesized size is given in the
following table. Run 01 in runs/ is the first synthesis, run 04 synthesizes
the reworked lane buffers before it places them, run 06 adds the inverse
range rule of section 2.9, run 07 synthesizes the RTL frozen for release 1.0,
and run 15 that of release 1.1. The area includes the 9,831 um2 of the SRAMs.

===================================  ===========  ==========  ====================
Synthesis                            Cells        Registers   Area (um2)
===================================  ===========  ==========  ====================
run 01, first RTL                    218,697      44,826      40,690
run 04, reworked lane buffers        133,897      31,468      29,671 (cells 20,039,
                                                              macros 9,831)
run 06, inverse range rule           145,381      34,904      31,303
run 07, frozen RTL (commit e604df9)  143,676      34,904      30,909
run 15, release 1.1                  143,032      34,904      30,883
===================================  ===========  ==========  ====================

The drop after run 01 is the rework of the lane buffers, whose present sizes
are given in section 4.3. The inverse range rule adds 859 registers to each
lane, 783 of them in the three level pairs that it adds to the level buffer.
Each lane of release 1.1 holds 7,155 registers. Before the rule it held 6,296,
3,996 in the forward half and 2,300 in the inverse half, and its region in run
04 held 28,331 cells. About 27,000 of the cells of run 04 are inverters. Every
register maps to DFFHQN, because the library's other flop, DFFHQx4, has no
scan twin, and both DFFHQN and its scan twin SDFH have only an inverting
output. Synthesis keeps every register in the polarity of its RTL source, so
most register outputs pass through an inverter. Relaxing that policy saved
only 3,505 cells (2.6%) in run 03, so it stays in release 1.1.

The planned size is therefore corrected to the measured 144,000 synthesized
cells (run 07). The locked limit of the sign-off configuration is 170,000 cells. The
sign-off command is stated to fit about 110,000 synthesized cells on one level
on this machine. Whole sign-off runs at this size completed in run 08 (three
cores, 96 minutes, at most about 23 GB of memory) and run 12 (four cores, 70
minutes).

Release 1.2 adds 175 registers to the RTL, 40 in each lane and 15 at the top
(section 3.7), and no SRAM. Its layout is the release 1.1 layout after a
functional ECO (section 6.10), so its size is counted as cells added to and
removed from that layout.

Synthesis of the patched RTL gives 145,627 cells with 35,395 registers in
run 19, against 143,032 cells with 34,904 registers for release 1.1 in run
15.
The sign-off command's own synthesis of the patched RTL counts 144,967
cells with 35,079 registers in run 20, against 143,013 cells for release
1.1 in run 16.

1.5 Releases and power
----------------------

Release 1.0 is commit 8e2c3e1, whose layout passed the whole sign-off run 12
and the release run 13. It draws 220.2 mW at the workload of the testbench at
the typical corner in run 12, divided by part in run 14 as given in the
following table. The figures are estimates, because the SRAM views are
typical only.

=============  ==========
Part           Power (mW)
=============  ==========
SRAMs          140.1
registers      41.5
clock network  15.5
other logic    23.1
total          220.2
=============  ==========

Of the SRAM power, 46.0 mW is the fixed load per instance that sign-off adds
for the static drop (section 7.2) and 2.4 mW is leakage. Nearly all of the
rest, 91.3 mW, is charged at the SRAM clock pins, because the SRAM views
charge 1.345 pJ on each rise and each fall of a clock pin whether or not the
port is enabled. In the workload of run 14 each lane clock runs 5,937 to
5,969 edges and every line SRAM 7,899. The lane ports that release 1.1 gates
are enabled on 2,800 to 2,816 cycles per lane, 16 cycles of each 32-cycle
block, and the three line SRAMs on 1,901 cycles in all.

Release 1.1 therefore gates these 19 SRAM clock pins on their port enables
(section 4.4). By the count of run 14 this saves 34.6 mW at the workload,
24.2 mW on the 16 lane pins and 10.5 mW on the line SRAMs, before the power of
the gates themselves. The aim of release 1.1 is at most 190 mW at the
workload, with the activity, window and method of run 12. The sign-off power
of the 1.1 layout is given in the README and the run records.

Release 1.1 replaces release 1.0 without a change at its boundary. The
function, ports, rates, latency, modes, technology rules and targets are
those of release 1.0, and so are the die and core of section 6.1, the pin
positions, the reserved tracks and the supply pins. The top-level testbench
is unchanged. What differs inside the block is given in the following table.

=======================  ======================  ===================================
Item                     Release 1.0             Release 1.1
=======================  ======================  ===================================
gated SRAM clock pins    none                    19 (section 4.4)
clock gates              44, 11 per lane         63, 15 per lane and 3 at the top
SRAM clock buffers       19, one per SRAM        31, one per SRAM clock pin
                                                 (section 6.8)
synthesized cells        143,657 (run 12)        143,013 (run 16)
project checks                                   SRAM gate check added
                                                 (section 10.2)
=======================  ======================  ===================================

1.6 Release 1.2
---------------

Release 1.2 makes the quantizer's rounding offset programmable. A new ring
register, ``rounding`` at address 0x42, holds a value R from 0 to 31 that is
committed with the scaling list (*Organetto-TQ interface*, section 5.4).
R = 0 keeps the standard intra offset of releases 1.0 and 1.1. R from 1 to 31
sets the offset to R/32 of a quantization step, so R = 16 rounds to nearest
(section 2.4). The two-pass constant-size encode can use the offset as a rate
step finer than one QP, and R = 16 for near-lossless recording.

With R = 0 the block is bit for bit release 1.1 (section 10.1), and release
1.1 behaves as R = 0 throughout. There, a write to 0x42 is acknowledged and
ignored and a read returns 0, as at every unused address.

Release 1.2 replaces release 1.1 without a change at its boundary other than
the new register. The ports, pins, die, abstract footprint, rates, latency,
modes, technology rules and targets are those of release 1.1. It is made as a
functional ECO on the final database of release 1.1, so the placement, clock
tree and routing of release 1.1 are kept (section 6.10). What differs inside
the block is given in the following table.

=========================  ======================  ===================================
Item                       Release 1.1             Release 1.2
=========================  ======================  ===================================
quantizer offset           (1 << qbits) / 3        set by R (section 2.4)
ring registers             0x00 to 0x41            0x00 to 0x42
stage-1 slice-0 sum        26 bits                 27 bits (section 3.7)
added registers                                    175 (section 3.7)
table write word           bits 63:54 zero         R in bits 58:54 (section 4.2)
layout                     built by the flow       ECO on the release 1.1 final
                                                   database (section 6.10)
SLVT cells                 none                    on late paths (section 8.4)
scan chain 7               even length             5 flops and one scan-path
                                                   inverter added (section 9)
=========================  ======================  ===================================

The power of the release 1.2 layout is measured at the workload with R = 0,
with the activity, window and method of run 12, against the goal of section
6.10.

In run 20 the release 1.2 layout draws 185.40 mW, 0.55 mW (0.3%) over the
184.85 mW of release 1.1 in run 16 and within the goal of 186.7 mW. Its
parts are given in the following table.

=============  ===================  ===================  ==========
Part           Release 1.2, run 20  Release 1.1, run 16  Change
               (mW)                 (mW)                 (mW)
=============  ===================  ===================  ==========
SRAMs          105.48               105.48               0.00
clock network  14.66                14.56                +0.10
registers      41.92                41.53                +0.39
other logic    23.34                23.29                +0.05
total          185.40               184.85               +0.55
=============  ===================  ===================  ==========

The rise lies in the registers and the clock network, which gained the
175 new flops and their clock pins. Leakage is 2.57 mW of the total (2.54 mW in run 16), with the 2,123 SLVT
cells of the repair.


1.7 Release 2.0
---------------

Release 2.0 is a faster speed grade of the same block, for an encoder top
whose main clock runs at 1.6 GHz. The function, ports, registers, samples
per cycle, cycle counts at the interface, modes and technology rules are
those of release 1.2, and the main clock targets 625 ps. It is a new
implementation from the RTL, with pipeline stages added where the paths at
625 ps call for them, on a new outline at 63% utilization and 2:1, so the
abstract's footprint and pin positions change while the pin sides and
order do not. Its sign-off configuration is ``organetto_tq_1p6ghz``.

At the slow corner a scan flop costs about 97 ps of clock to output and 36
ps of setup. With 21 ps of uncertainty, about 35 ps of OCV and 10 ps of
local skew, a stage keeps about 426 ps of logic and wire at 625 ps (505 ps
at 709 ps), and a stage that ends at an SRAM input or a clock-gate enable
about 380 ps.

The release 1.2 RTL was measured at 625 ps before any change (run 22). It
synthesizes to 148,318 cells and 31,465.4 um2 with its macros, placed on a
316.98 by 158.49 um core. After the clock tree and its repair at both
corners, with RVT and LVT cells only, setup fails by 54.4 ps at worst and
27.2 ns in total. The failing endpoints are given by unit in the following
table, with the lanes counted together. The delay is that of the unit's
worst path from its launching register's output.

=========================================  =====  ======  =====  =====  ======
Unit                                       Count  Worst   Depth  Delay  Kind
                                                  (ps)           (ps)
=========================================  =====  ======  =====  =====  ======
lane row pass                              261    -49.4   19     511.0  flop
lane vertical pass, range flags            706    -48.9   20     537.8  flop
lane quantizer, level scale                358    -46.6   20     512.1  flop
output ports (``lvl_`` backward slice)     147    -44.4   7      164.7  port
lane dequantizer, product reduction        342    -37.4   18     511.6  flop
lane column pass, second stage             312    -34.1   15     506.9  flop
lane reconstructed-row buffer, mask        60     -21.1   14     469.4  flop
lane inverse half, range verdict           8      -19.0   18     512.0  flop
table builder, even divider                2      -17.5   16     498.0  flop
lane forward transpose, write data         4      -13.6   12     442.0  SRAM
line store, read slot                      1      -13.5   7      229.4  flop
table builder, odd divider                 3      -12.2   16     457.1  flop
``lvl_`` backward slice, ready             1      -9.8    5      139.0  flop
lane inverse transpose, read gate          1      -2.8    11     382.8  gate
lane multiplier table, address             2      -0.2    7      381.3  SRAM
=========================================  =====  ======  =====  =====  ======

Every unit more than about 20 ps over the budget is given a stage at its
cause, and every output port of ``clk`` becomes one flop through its port
buffer (section 8.2). The cells of late paths may take the SLVT flavour of
their size after each setup repair, within 25% of cells.

Release 2.0 keeps the cycle counts of release 1.2 at the interface, among
them 2,118 cycles from reset to ``in_ready``, 6 reads outstanding and a lane
clock that runs again from the third edge after row 0 is accepted. Each
added stage is placed so that none of these moves, and the level buffer is
sized for the cycles added ahead of a block's range verdict (section 3.4).
What differs inside the block is given in the following table.

=============================  ===========================  ====================================
Item                           Release 1.2                  Release 2.0
=============================  ===========================  ====================================
main clock                     709 ps                       625 ps
lane input buffer              one clock gate, the newest   one clock gate per entry, the oldest
                               row in entry 0               row in entry 0 (section 3.2)
forward row pass               3 stages                     5 stages
transpose read order           rows 0, 1, 2, 3, 7, 6, 5, 4  rows 3, 2, 1, 0, 4, 5, 6, 7
pair start to first beat       4 cycles                     3 cycles
quantizer                      3 stages, MF slices of 7,    4 stages, MF slices of 5, 5, 5 and
                               6 and 6 bits                 4 bits
dequantizer                    3 stages, one multiplier     4 stages, LS slices of 5, 5 and 4
                                                            bits
inverse butterfly              2 stages                     3 stages (section 3.3)
vertical pass                  9 steps                      10 steps
verdict after the first pair   62 cycles                    65 cycles (section 3.4)
level buffer                   7 stored pairs, 16 rows,     8 stored pairs, 18 rows, verdicts
                               verdicts of 2 blocks         of 3 blocks
clock gates                    63, 15 per lane and 3 at     92, 22 per lane and 4 at the top
                               the top                      (sections 3.5 and 4.4)
``clk`` output ports           backward slice at the pins,  forward slice at the pins, ready
                               ready combinational, gated   flops, valid and ready flops
                               by the synchronized reset    cleared by ``rst_n`` (section 1.2)
table builder dividers         2 radix-4, 11 cycles a word  4 radix-2 in 2 pairs, a word every
                                                            10 cycles (section 5.4)
latency, top-level bench       97 cycles                    102 cycles (section 3.6)
latency, lane bench            93 cycles                    98 cycles
=============================  ===========================  ====================================

The RTL of release 2.0 synthesizes to 158,017 cells, against the grade's
ceiling of 170,000. Its layout (run 25, a whole sign-off from a fresh clone)
closes at 625 ps with +5.7 ps of setup at the slow corner and +1.3 ps of
hold at the fast one, with 2.12% of its cells in SLVT, on a die of 332.10 by
168.21 um. It draws 223.09 mW at the workload, against 185.40 mW for
release 1.2 in run 20, with the parts given in the following table. The
figures rest on the typical-only SRAM views and are estimates.

=============  ===================  ===================  ==========
Part           Release 2.0, run 25  Release 1.2, run 20  Change
               (mW)                 (mW)                 (mW)
=============  ===================  ===================  ==========
SRAMs          120.14               105.48               +14.66
registers      56.15                41.92                +14.23
clock network  19.25                14.66                +4.59
other logic    27.56                23.34                +4.22
total          223.09               185.40               +37.69
=============  ===================  ===================  ==========

Every part rises with the clock, by 13% from the frequency alone, and the
registers and clock network also with the 7,345 registers that the stages
added (42,424 against 35,079 for the release 1.2 RTL in run 22). Leakage is 2.58 mW of the total (2.57 mW in run 20), with the
3,771 SLVT cells. The static drop is 1.00% on VDD and 0.92% on VSS with the
grade's SRAM loads (section 7.2).

1.8 Release 2.1
---------------

Release 2.1 adds groups of spare cells to the routed layout of release 2.0,
so that a fault found after the base layers are made can be fixed in the
metal and via layers alone. It keeps the RTL, the testbench, the function,
the ports, the pins, the die, the placement, the clock tree and the routing
of release 2.0, and adds only spare cells, their tie cells, the wires that
tie and clock them and the fill around them. The groups, their placement
and the reach of every type are given in section 6.11. Its sign-off
configuration, ``organetto_tq_2p1``, includes the grade's limits and a
``[frozen]`` table whose start is the 2.0 final database, with its own
goals of no cell moved or removed, at most 3,000 cells added and at most
225.3 mW at the workload (2.0 plus 1%). The 2.0 configuration still signs
off the 2.0 database in the same checkout.

In run 31, the whole sign-off of release 2.1 from a fresh clone, the block
draws 223.61 mW at the workload, 0.52 mW more than release 2.0 in run 25,
with the parts given in the following table. The spare flops' clock pins
draw 0.391 mW, counted with the registers, and the spare gates and tie
cells 0.002 mW of leakage. The clock network gains the wires and pin loads
of the joins. The static drop is unchanged, at 1.00% on VDD and 0.92% on
VSS.

=============  ===================  ===================  ==========
Part           Release 2.1, run 31  Release 2.0, run 25  Change
               (mW)                 (mW)                 (mW)
=============  ===================  ===================  ==========
SRAMs          120.14               120.14               0.00
registers      56.54                56.15                +0.39
clock network  19.36                19.25                +0.11
other logic    27.57                27.56                +0.01
total          223.61               223.09               +0.52
=============  ===================  ===================  ==========

1.9 Release 2.2
---------------

Release 2.2 refuses a ring write to an address that holds no register. Up to
release 2.1 such a write is acknowledged and ignored, so a ring master that
writes a wrong address is told that the write succeeded. In release 2.2 a
write request for this node to an address from 0x43 to 0xFF is answered with
operation 6 (write refused), changes no register, and sets ``error`` and a
new sticky status bit, ``address_error`` (bit 3). A ring reset or a status
write with bit 3 = 1 clears the new bit, and a clk reset keeps it
(*Organetto-TQ interface*, sections 5.2 and 7). Reads of those addresses, and
every access to 0x00 to 0x42, behave as in release 2.1.

Release 2.2 is made as a metal-only ECO on the final database of release 2.1
(section 6.12). Every cell of release 2.1, spares, tie cells and fill
included, stays the same cell in the same place, and only the metal and via
layers up to M5 change. The ports, pins, die, abstract footprint, clocks,
modes, cycle counts and technology rules are those of release 2.1, so
release 2.2 replaces release 2.1 without a change at its boundary other than
the answer to these writes and the new status bit. The clk domain, the lane
tables, the commit crossing and the scan ports do not change, and no
crossing is added. The reference model does not cover the ring, so it is
unchanged. What differs inside the block is given in the following table.

==========================  =========================  ========================================
Item                        Release 2.1                Release 2.2
==========================  =========================  ========================================
write to 0x43 to 0xFF       acknowledged (operation    refused (operation 6), sets ``error``
                            4) and ignored             and ``address_error``
status bits                 2:0, bits 7:3 read 0       3:0, bits 7:4 read 0
spares in the logic         none                       19 gates and one flop (section 6.12)
scan chain 7                639 flops, inverted        640 flops and one scan-path inverter,
                                                       inverted (section 9)
RTL and testbench           those of release 2.0       those of release 2.0 with the patches
                                                       in eco/, applied to a copy
layout                      spares added to the 2.0    metal-only ECO on the 2.1 final
                            final database             database (section 6.12)
==========================  =========================  ========================================

Its sign-off configuration includes the grade's limits and a ``[frozen]``
table whose start is the 2.1 final database, with the goals of section 6.12.
The 2.1 configuration still applies to the 2.1 database, which make
rebuilds in the same checkout byte for byte, and run 39 signed it off whole
there, as run 40 did the 2.0 configuration.

Power at the workload is given by part in the following table, from the
whole sign-off runs of both releases (runs 31 and 35). The workload writes
no unused address, so the change draws power only in its new flop's clock
pin and the toggling of its wires with the ring traffic.

==============  ==============  ==============  ==============
Part            Release 2.2     Release 2.1     Change
                (mW)            (mW)            (mW)
==============  ==============  ==============  ==============
SRAMs           120.140         120.140         0.000
registers       56.542          56.542          +0.000
clock network   19.363          19.362          +0.001
other logic     27.567          27.567          +0.000
total           223.612         223.610         +0.001
==============  ==============  ==============  ==============

The static drop is 1.00% on VDD and 0.92% on VSS, as in release 2.1.

2 Arithmetic
============

Every step below is bit exact. The reference model (model/tq_model.py) and
the RTL must agree on every level and every reconstructed pixel, at every
value of the rounding offset R. The model takes R as an argument, 0 by
default.

2.1 Notation
------------

A block holds positions (v, u), where v is the row and u the column, with
raster index 8v + u. After the forward transform, v is the vertical frequency
and u the horizontal one. The operator ``>>`` is an arithmetic shift right,
which rounds toward minus infinity, and ``/`` is integer division of
non-negative numbers.

2.2 Residual
------------

The residual is r[v][u] = src[v][u] - pred[v][u], in the range -1023 to 1023,
which needs 11 bits signed.

2.3 Forward transform
---------------------

The forward transform is the encoder's own choice and is not defined by the
standard. Organetto-TQ uses the following one-dimensional transform F8 of
x0 to x7 and applies it to rows first and then to columns.

.. code-block:: text

    a0 = x0 + x7    a1 = x1 + x6    a2 = x2 + x5    a3 = x3 + x4
    a4 = x0 - x7    a5 = x1 - x6    a6 = x2 - x5    a7 = x3 - x4
    b0 = a0 + a3    b1 = a1 + a2    b2 = a0 - a3    b3 = a1 - a2
    b4 = a5 + a6 + ((a4 >> 1) + a4)
    b5 = a4 - a7 - ((a6 >> 1) + a6)
    b6 = a4 + a7 - ((a5 >> 1) + a5)
    b7 = a5 - a6 + ((a7 >> 1) + a7)
    y0 = b0 + b1           y4 = b0 - b1
    y2 = b2 + (b3 >> 1)    y6 = (b2 >> 1) - b3
    y1 = b4 + (b7 >> 2)    y7 = (b4 >> 2) - b7
    y3 = b5 + (b6 >> 2)    y5 = b6 - (b5 >> 2)

The row pass gives t[v][.] = F8(r[v][.]) for each row v, and the column pass
gives c[.][u] = F8(t[.][u]) for each column u. The order matters because the
shifted terms round differently in the other order.

2.4 Quantization
----------------

The quantizer works per position with QP from 0 to 63, m = QP mod 6,
s = QP / 6 and qbits = 16 + s. Each position belongs to one of six classes.

=====  =======================================================
Class  Positions (v, u)
=====  =======================================================
0      v mod 4 = 0 and u mod 4 = 0
1      v and u both odd
2      v mod 4 = 2 and u mod 4 = 2
3      v mod 4 = 0 and u odd, or v odd and u mod 4 = 0
4      v mod 4 = 0 and u mod 4 = 2, or v mod 4 = 2 and u mod 4 = 0
5      every other position
=====  =======================================================

The encoder's quant scale Q8[m][class] is given in the following table.

=====  =======  =======  =======  =======  =======  =======
m      0        1        2        3        4        5
=====  =======  =======  =======  =======  =======  =======
0      13107    11428    20972    12222    16777    15481
1      11916    10826    19174    11058    14980    14290
2      10082     9675    15978     9675    12710    11985
3       9362     8943    14913     8931    11984    11259
4       8192     7740    13159     7825    10486     9777
5       7282     6830    11570     6997     9118     8640
=====  =======  =======  =======  =======  =======  =======

With the scaling-list weight w(v, u) of the position (1 to 255) and the
rounding value R of the block (0 to 31), the steps are as follows.

.. code-block:: text

    MF  = (Q8[m][class] * 16 + (w >> 1)) / w       rounded division, 19 bits unsigned
    f   = (1 << qbits) / 3                          R = 0, standard intra offset
    f   = R << (qbits - 5)                          R = 1 to 31, R/32 of a step
    mag = (abs(c) * MF + f) >> qbits
    L0  = sign(c) * mag, saturated to -32768 .. 32767

R is the value of the ring register ``rounding`` that was committed with the
block's scaling list (*Organetto-TQ interface*, section 5.4). R = 0 gives the
offset of releases 1.0 and 1.1, and R = 16 rounds to nearest. The largest offset is 31 << 21 = 65,011,712, at R = 31
and s = 10.

A flat list (w = 16) gives MF = Q8 exactly. The largest multiplier is
20972 x 16 / 1 = 335,552 (class 2, m = 0, w = 1), which needs 19 bits. Levels
saturate only at low QP with small weights. The saturated level is the one
sent and reconstructed, so reconstruction still matches a decoder.

2.5 Dequantization and the 18-bit rule
--------------------------------------

Dequantization follows ITU-T H.264, clause 8.5.13.1, scaling process for
residual 8x8 blocks, with the normalization factors of clause 8.5.9,
derivation process for scaling functions. The factor N8[m][class] is given in
the following table.

=====  ====  ====  ====  ====  ====  ====
m      0     1     2     3     4     5
=====  ====  ====  ====  ====  ====  ====
0      20    18    32    19    25    24
1      22    19    35    21    28    26
2      26    23    42    24    33    31
3      28    25    45    26    35    33
4      32    28    51    30    40    38
5      36    32    58    34    46    43
=====  ====  ====  ====  ====  ====  ====

.. code-block:: text

    LS = w * N8[m][class]                           at most 255 * 58 = 14,790, 14 bits
    if QP >= 36:  d = (L * LS) << (s - 6)
    else:         d = (L * LS + (1 << (5 - s))) >> (6 - s)

The standard requires d to lie in -131072 to 131071 for 10-bit video. If the
d of L0 lies outside that range, the level is reduced by one in magnitude
(L = L0 - sign(L0)) and d is computed again from it. Otherwise L = L0. The
reduced level is the one sent at ``lvl_`` and the one reconstructed.

One step always suffices. For release 1.1, with R = 0,
model/derive_widths.py checked it at every QP, weight, class, coefficient
magnitude up to the bound of section 2.8 and sign, 10,571,377,920 cases with
``--every-coefficient``, of which 122,858 need the step. For release 1.2 it
checks every QP, weight, class and sign at the largest coefficient magnitude
of the class, with R of 0 and 31. The level rises with the offset, and R = 31
gives the largest level. Of these 391,680 cases, 1,923 need the step, the
largest d before it is 183,600, and one step suffices in every case.

For example, the residual r[v][u] = 1023 p(v) p(u), with
p = (1, 1, -1, -1, -1, -1, 1, 1), gives c[2][2] = 36,828. At QP 61 with a
weight of 240 at (2, 2) it quantizes to L0 = 1, whose d is 134,400. The level
sent is 0.

2.6 Inverse transform
---------------------

The inverse follows ITU-T H.264, clause 8.5.13.2, transformation process for
residual 8x8 blocks, in the standard's order, horizontal first. The
one-dimensional inverse I8 of d0 to d7 is as follows.

.. code-block:: text

    e0 = d0 + d4                 e2 = d0 - d4
    e4 = (d2 >> 1) - d6          e6 = d2 + (d6 >> 1)
    e1 = -d3 + d5 - d7 - (d7 >> 1)
    e3 =  d1 + d7 - d3 - (d3 >> 1)
    e5 = -d1 + d7 + d5 + (d5 >> 1)
    e7 =  d3 + d5 + d1 + (d1 >> 1)
    f0 = e0 + e6    f2 = e2 + e4    f4 = e2 - e4    f6 = e0 - e6
    f1 = e1 + (e7 >> 2)    f3 = e3 + (e5 >> 2)
    f5 = (e3 >> 2) - e5    f7 = e7 - (e1 >> 2)
    g0 = f0 + f7    g1 = f2 + f5    g2 = f4 + f3    g3 = f6 + f1
    g4 = f6 - f1    g5 = f4 - f3    g6 = f2 - f5    g7 = f0 - f7

The horizontal pass gives h[v][.] = I8(d[v][.]) for each row v, and the
vertical pass gives m[.][u] = I8(h[.][u]) for each column u. Every intermediate
of both passes (e, f, g and h) is kept in 18 bits signed, and a result outside
that range wraps in two's complement, and the reference model wraps in the
same way. Section 2.9 gives the rule that keeps every block that is sent out
of the wrap.

2.7 Reconstruction
------------------

The residual is res = (m + 32) >> 6, taken at 19 bits, because m = 131,040 is
reachable and m + 32 then needs 19 bits. The result lies in -2048 to 2048
(13 bits signed). The reconstructed pixel is rec = Clip1(pred + res), clipped
to 0 to 1023, as in ITU-T H.264, clause 8.5.14, picture construction process
prior to deblocking filter process.

2.8 Widths
----------

Each width follows from the input limit of 1023 on the residual.
model/derive_widths.py bounds every value by affine arithmetic over the 64
residuals, checks the bound with interval arithmetic, and finds the input
block that reaches it. Where the rounding offset enters, the bound is taken
over R of 0 and 31. Its results are given in the following table.

===========================  ====================  ==============  ======================
Value                        Bound                 Reached         Width in the RTL
===========================  ====================  ==============  ======================
residual r                   1,023                 1,023           11 bits signed
row pass y0 and y4           8,184                 8,184           14 bits signed,
                                                                   carried in 16
row pass y2 and y6           6,138                 6,138           14 bits signed
row pass y1, y3, y5, y7      7,929                 7,929           14 bits signed
column pass c at (0, 0)      65,472                65,472          18 bits signed
column pass c at (1, 1)      61,451                61,447          18 bits signed
column pass c at (2, 2)      36,830                36,828          18 bits signed
abs(c) x MF + f              13,795,275,776                        34 bits unsigned
stage-2 low partial sum      131,989,568                           28 bits unsigned
stage-2 high partial sum     33,456,192                            27 bits unsigned
multiplier MF                335,552               335,552         19 bits unsigned
list weight w                255                   255             8 bits unsigned
level L                      32,767                                16 bits signed,
                                                                   saturated
scale LS                     14,790                14,790          14 bits unsigned
residual out res             2,048                                 13 bits signed
===========================  ====================  ==============  ======================

The quantizer's second stage forms two partial sums of abs(c) x MF + f
(section 3.2). The low partial sum holds abs(c) times MF[9:0], which is slices
0 and 1 with their sign corrections, and the offset row (section 3.7). Because
the sign correction only restores abs(c) from the magnitude XOR sign, the sum
is bounded by 65,472 x 1023 + (31 << 21). It is 28 bits wide so that any
17-bit magnitude fits. The high partial sum holds abs(c) times MF[18:10],
bounded by 65,472 x 511 and 27 bits wide. model/derive_widths.py gives both
bounds (27 and 25 bits). Release 1.2 instead had a stage-1 slice-0 sum of
abs(c) times MF[6:0], the sign correction and the offset row, 27 bits wide
against 26 in release 1.1.

The dequantized value d after the 18-bit rule is bounded per class as given
in the following table, for R = 0 as in release 1.1 and for every R from 0 to
31. Every class fits 18 bits signed.

=====  =====================  ===================================
Class  Bound of d, R = 0      Bound of d, R = 0 to 31
=====  =====================  ===================================
0      98,176                 126,976
1      78,400                 102,000
2      131,040                131,040, and -131,072 below zero
3      84,096                 111,520
4      117,744                131,040
5      101,088                130,944
=====  =====================  ===================================

With these bounds every exact intermediate of the inverse, before the range
rule of section 2.9, keeps the width that it needs for R = 0. In the
horizontal pass e needs 19 to 20 bits, f 20 and g 21. In the vertical pass e
needs 22 to 23 bits, f 23 and g 24, and the output m 24 bits, as before.
The dequantizer, the 18-bit rule and the inverse range rule are unchanged in
release 1.2, and release 2.0 changes only their pipeline, so the
reconstruction still matches a decoder.

2.9 Inverse range rule
----------------------

The 18-bit rule keeps d in range, but a legal scaling list and a legal
residual block can still drive an intermediate of the inverse past 18 bits,
and the standard forbids such a level stream. After the 18-bit rule, every e,
f and g of both passes of section 2.6 (every butterfly output, h and m
included) is therefore checked against -131072 to 131071 as computed
exactly. A block with any value outside that range is sent as its DC level
alone. Every level except the one at (0, 0) is 0, and every pixel is
reconstructed as

.. code-block:: text

    rec = Clip1(pred + ((d00 + 32) >> 6))

where d00 is the dequantized DC value of the block after the 18-bit rule.
This is exactly what a decoder rebuilds from those levels. A block with only
a DC level is always in range, because every intermediate of its inverse
equals d00.

The check is exact on the 18-bit datapath. The first stage whose exact value
leaves the range is also the first to wrap, so every value before it is
exact. The even e values are formed 19 bits wide from two terms. The odd e
values are formed 20 bits wide as the sum of two exact 19-bit partial sums,
which holds the four-term ones (at most 3.5 x 2^17 = 458,752 in magnitude).
An e is out of range when its bits 18 to 17 (even e) or 19 to 17 (odd e)
differ. An f or g value is the sum or difference of two terms in range. It
is out of range when the two terms added (the second one negated for a
difference) share a sign that the wrapped result does not have.

The odd f values are formed from the partial sums of the odd e rather than
from the e themselves (section 3.3). They equal the wrapped values of
section 2.6 whenever every e is in range. Otherwise the block is already
flagged and sent as its DC level, so no output depends on them.

``model/derive_widths.py --search`` surveys how often the rule applies. Over
76,800 blocks with the flat, default and random lists at QP 24 to 63, 638
blocks (0.83%) take the fallback, none below QP 40, none with random pixel
content and none with the flat list. The case files that cover the rule are
given in the following table. Each comes with its list in tests/cases/.

=====================  ===============  ======  ========================================
Case file              List             Blocks  Content
=====================  ===============  ======  ========================================
inverse_wrap.hex       list_wrap.hex    2       QP 63, weight 183 at (1, 1) and 255
                                                elsewhere, residual 1023 times the sign
                                                of the (1, 1) basis and its negative.
                                                Only level 1 at (1, 1) survives
                                                quantization, d = 73,200, and the
                                                vertical output at (0, 0) reaches
                                                164,700. Both blocks fall back with a DC
                                                level of 0.
inverse_wrap_flat.hex  list_flat.hex    1       flat list, QP 62. g3 of the vertical
                                                pass of column 0 reaches -162,876, where
                                                the wrapped datapath would reconstruct
                                                pixel (3, 0) as 1023 and a decoder as 0.
                                                The block falls back. It was found by a
                                                local search, since the survey above
                                                found no flat-list case.
range_fallback.hex     list_large.hex   9       QP 57 to 60, register 0 = 16 and
                                                register n = 255 - n. Blocks 0 to 7 fall
                                                back, with the first value out of range
                                                in the horizontal e, the vertical e, f
                                                and g. Block 8 is kept, with a largest
                                                exact intermediate of 130,600.
range_stages.hex       list_large.hex   10      QP 50 to 60. Each block leaves the
                                                range at one output group of one pass
                                                (e, f sum, f difference, g sum, g
                                                difference, horizontal and vertical)
                                                and nowhere else, as the datapath sees
                                                it.
range_outputs.hex      list_large.hex   35      QP 49 to 60. Each block leaves the
                                                range at exactly one butterfly output:
                                                all 24 of the vertical pass and
                                                horizontal e3, f3, f6 and g0 to g7.
=====================  ===============  ======  ========================================

Every butterfly output has its own range check. With R = 0, horizontal e0
and e2 stay below 117,943 over every list and QP, a bound that a unit test
checks. The bound rests on the standard offset of a third of a step, by
which a level of 1 or more is at most 1.5 times the coefficient over the
step, so it holds for every R up to 10 as well, and there no block can
exercise those two checks. A larger R can take them out of the range. At
R = 31, for example, the block with every list register 255, QP 57 and a
residual of +1023 in rows 0, 1, 6 and 7 and -1023 in rows 2 to 5 of columns
0, 3, 4 and 7, and 0 elsewhere, has level 1 at (2, 0) and (2, 4), each
dequantized to 71,400, and horizontal e0 of row 2 reaches 142,800, so the
block is sent as its DC level. At R = 0 every level of that block is 0. The
case files hold blocks at R = 0 only. At R = 0 no block was found for
horizontal e1, e4 to e7, f0 to f2, f4, f5 and f7 in a search of 270 s per
output (``model/derive_widths.py --range-outputs``), and no search was made
at other values of R.


3 Lane
======

3.1 Rates and beat order
------------------------

A lane receives a block's eight rows in eight consecutive cycles and works at a
quarter of the link rate. The forward row pass takes one row per 2 cycles at
four values per cycle, the rate of one 64-bit transpose word. The column side
works on two coefficients per cycle, the rate of one multiplier table word.
The 32 beats of a block leave the column pass in the order b = (u / 2) x 8 + v,
so beat b carries positions (v, u) and (v, u + 1) with u even, and level rows u
and u + 1 are complete after the beats of columns u and u + 1.

Every segment starts a block, a column pair or a reconstructed row only when
space is reserved for it downstream, so back-pressure stops work at those
boundaries and no value is lost or repeated. With ``rec_ready`` low,
reconstruction stops between rows once the reconstructed-row buffer is full
(section 3.3), and the next block in the lane waits for its vertical pass
and range verdict, so its level rows wait too. With ``lvl_ready`` low, the
column pass stops between column pairs once the level buffer is full, so
the blocks behind it never reach the inverse half and their reconstructed
rows wait. The blocks held in each case are given in *Organetto-TQ
interface*, section 9.

3.2 Forward half
----------------

The input buffer holds 4 rows. Its oldest row is always in entry 0, which
the row pass reads. A pop moves the later rows down one entry, and a new row
enters the first free entry. Each entry has a clock gate of its own, so
``row_valid`` reaches the gate enables and never the data selects.
``row_ready`` is high while the buffer holds fewer than 4 rows or the row
pass takes a row in that cycle. A block takes one of the 4 prediction slots,
with round-robin tags, when its row 0 leaves the buffer.

The row pass takes five stages. The first forms the residual and the first
butterfly, the second the rotation's pair sums and three-half terms, and the
third their sums. The fourth registers all eight outputs together, and the
fifth makes the two transpose writes (h = 0, then h = 1) from that register.
Release 1.2 took three stages. The two were added because the rotation's
four-term sums and the transpose write data did not fit 625 ps.

The forward transpose holds 4 blocks, one per prediction slot. Each word is
read twice, once for each of the two column pairs that it holds, in row
order 3, 2, 1, 0, 4, 5, 6, 7, so that row 7, the last word written, is read
last. A pair's reads start only while the hold is free or is loading the
beat stage. The column pass registers the pair's two columns, forms the first
butterfly in the gather, holds the first half of the rotation, loads the
beat stage with its second half, and registers each beat's operands a cycle
before the beat's sum. A pair starts only when all of the following hold:

- 8 cycles have passed since the previous pair started,
- the first half of its rotation is in the hold or enters it in that cycle,
- room for its two level rows is reserved in the level buffer,
- for pair 0, a credit for an inverse-transpose slot of the inverse half is
  held.

A block may pause between pairs. The table address and read enable are
registers set at the pair's start, and the reads run from the loading cycle
on, two cycles ahead of the beats. The first beat leaves 3 cycles after the
pair's start.

The quantizer takes four stages. MF is cut into slices of 5, 5, 5 and 4 bits,
and each slice product carries its own sign correction. The second stage
forms a low partial sum of slices 0 and 1 with the rounding offset (section
3.7) and a high one of slices 2 and 3, and the third adds them and keeps bits
36 to 16. The fourth stage shifts by qbits and clamps to 16 bits. N8 is
looked up in the first stage and LS = w N8 is formed in the second. The
level leaves as its magnitude XOR its sign.

The dequantizer takes four stages with LS cut into slices of 5, 5 and 4
bits. The sign correction, the rounding constant and the step of the
reduced level form one bias row, so the second stage forms the sum and the
reduced sum in parallel. The third stage checks the range before the
shifter and selects, and the fourth shifts. The level rows take their
levels from the third stage. The dequantizer also gives its valid a cycle
ahead (``coef_valid_next``), from which the inverse half registers its
count of beats.

The level buffer holds 8 stored pairs and the pair being assembled, 18 rows
in all, and one pair is reserved at each pair start. Its size follows from
the range verdict (section 3.4). The output valid and the one-hot selects of
the head row are registers. Both are formed for a row taken and for none,
and the output slice's ready chooses between them at the register inputs.

Table writes from the builder are registered in the lane on its free-running
clock and reach the table one cycle later, and a write wins over a read.
``quant_idle`` is registered, is 1 in reset, and is low from the acceptance of
a block's row 0 until that block's last table read (beat 31).

3.3 Inverse half
----------------

The inverse half has ``BACK_SLOTS`` = 2 inverse-transpose slots. One butterfly
serves both the horizontal pass and the vertical pass. It has three stages,
each with one carry chain, as given in the following table.

=====  =========================================================  ======================
Stage  Values formed                                              Range flags checked
=====  =========================================================  ======================
1      e0, e2, e4 and e6 (19 bits), and two exact 19-bit partial  none
       sums of each odd e
2      e1, e3, e5 and e7 (20 bits), every f                       every e, even f
3      every g                                                    odd f, every g
=====  =========================================================  ======================

The odd f use (x + y) >> 2 = (x >> 2) + (y >> 2) + c, where c is the carry
out of the sum of the two low bits of x and y, so that no stage holds two
carry chains in series. The flags of stage 2 are registered with the f
values, and the butterfly's range flag at stage 3 covers all three stages.
The butterfly's input select is held in eight copies, one for each input
value.

The horizontal pass reads a row's left half from the inverse transpose no
earlier than the cycle in which the row's last beat arrives, and its right
half in the next cycle. The count of beats that decides this is registered
from the dequantizer's ``coef_valid_next``, so the read enable, which is also
the enable of the transpose's read gate, starts at flops. A row enters the
butterfly in the cycle in which its right half arrives and is stored in the
block buffer (64 x 18 bits) two cycles later.

The vertical pass then takes 10 steps, shifting the block buffer one column
per step. Columns enter the butterfly in steps 0 to 7, and their residuals
((m + 32) >> 6, kept as m >> 6 with bit 5 as the carry, 13 bits) enter the
buffer at position 7 two steps later, so every residual is in place from
step 10.

Reconstruction requests the prediction from the hold, one half-row word per
cycle, from step 8. Each residual half-row is read from the block buffer one
cycle after its request and registered, and it meets its prediction word two
cycles after the request. The first read of a block, the left half of row 0,
falls in step 9, before the last shift, and is taken one position to the
right. A row starts only with an entry of the reconstructed-row buffer
reserved for it. That buffer has 5 entries, because 4 gave a period of 40
cycles per block with four lanes, and release 2.0 leaves the cycles from the
reservation to the offer as they were. ``slot_release`` pulses one cycle
after row 7's right-half read, and ``pred_release`` one cycle after row 7's
second prediction word.

The inverse half also applies the inverse range rule of section 2.9. One
sticky flag per block gathers the butterfly's range flag over the row writes
and over vertical steps 2 to 9. The DC value d00 is kept from row 0 as its
bits 17 to 5 (13 bits), the form in which the residual lands in the block
buffer. When the flag is set, every residual is replaced by that DC value as
it lands, after the residual register.

3.4 Range verdict and level rows
--------------------------------

The verdict of a block is registered at the end of vertical step 9 and is
seen from step 10, the cycle of the block's first landing. That is 23 cycles
after the block's last coefficient beat and 65 cycles after its first level
pair is reserved. ``tq_lane_back`` reports it to the forward half in block
order, as a one-cycle ``range_valid`` pulse with ``range_overflow``.
Reconstructed rows do not wait for the verdict, because it is seen in the
cycle of the first landing.

Level rows of a block leave the lane only after its verdict. For a block
outside the range, every level of every row is sent as 0 except field 0 of
level row 0. The level buffer holds the verdicts of up to 3 blocks, the
block being sent and two later blocks whose four pairs are all held.

A pair is held from its reservation until its second row leaves. Rows leave
one per cycle from the verdict, so with the verdict V cycles after a block's
first reservation, its pair p is released at V + 2p + 2. A block reserves
pair p at 8p, so block n + 2 reserves pair k at 64 + 8k. The pairs held when
it does are the unreleased pairs of block n, all 4 of block n + 1 (whose
verdict comes at 32 + V, after 88), the k pairs of block n + 2 already
reserved, and the new one. The worst case over each range of V is given in
the following table.

===============  =================  ==================  ====================
V (cycles)       Held at k = 0      Held at k = 1       Stored pairs needed
===============  =================  ==================  ====================
62, release 1.2  3 + 4 + 1 = 8      0 + 4 + 2 = 6       7
63 to 70         4 + 4 + 1 = 9      3 + 4 + 2 = 9       8
71 to 78         4 + 4 + 1 = 9      4 + 4 + 2 = 10      9
===============  =================  ==================  ====================

At k = 2 and 3 at most 7 and 8 pairs are held while V is at most 70. One of
the pairs held is the pair in assembly, so one fewer must be stored.

Release 2.0 moves V from 62 to 65. The forward half takes one cycle less
from a pair's start to its first beat, the quantizer and the dequantizer
take one more each, and the inverse half two more (the third butterfly stage
and the tenth vertical step). The 8 stored pairs and the assembly of release
2.0 are therefore the fewest that keep one block per 32 cycles, and they
cover a verdict up to 70 cycles after the first reservation.

The lane bench gives the cycles per block in the following table, with the
level buffer of a copy of the RTL set to each size. The figures are taken in
steady state, from block 256 of 1,024, with the reconstructed rows always
taken and with the bench's model of the collector serving four lanes in
turn.

============  =================  ===============
Stored pairs  Rows always taken  Collector model
============  =================  ===============
6             43.00              43.00
7             33.50              33.50
8             32.00              33.00
============  =================  ===============

Averaged from block 0, which includes the start-up, the collector model
gives 32.97 cycles per block at 8 pairs. It gives 33.00 in steady state on
the release 1.2 RTL as well, so the extra cycle belongs to the model and not
to the level buffer. The top-level workload run, with the block's own
collector, measures 8.000 samples per cycle, which is one block per 32 cycles
in each lane. Level rows have no latency bound. In the lane bench, level row
7 leaves 90 cycles after row 7 enters the lane.

3.5 Clock gates
---------------

Each lane has 22 clock gates, every one with ``scan_en`` on its test enable.
Of these, 18 clock registers and 4 clock SRAM ports. They are listed in the
following table. The four input buffer gates are fed by ``clk``, like the
lane gate, because rows may arrive while the lane gate is closed. Every
other gate is fed by the lane clock. The four SRAM port gates are described
in section 4.4.

==========================  =====  ================================================
Gate                        Count  Flops or pins behind it
==========================  =====  ================================================
lane gate                   1      the lane's pipeline
input buffer entries        4      one 160-bit entry of the input buffer
row rotation half           1      the first half of the row pass's rotation
row second stage            1      the second stage of the row pass
row outputs                 1      the eight outputs of the row pass
column gather               1      the gather of a column pair
column hold                 1      the first half of a column pair's rotation
column second stage         1      the second stage of the column pass
level assembly              1      the level pair being assembled
level store                 1      the stored level pairs
reconstructed-row entries   5      one entry of the reconstructed-row buffer
SRAM ports                  4      the clock pin of one SRAM port
==========================  =====  ================================================

The enable of the lane gate is the OR of the terms in the following table.
Every term is decoded from registers alone.

==================  ==========================  ==========================================
Term                Register                    High while
==================  ==========================  ==========================================
reset               synchronized ``rst_n``      the clk domain is in reset
table write         ``table_write_held``        the cycle after a table write
row held            input buffer count          the input buffer holds a row
block in flight     ``rec_pending``,            a block has left the input buffer and its
                    ``lvl_pending``             reconstructed or level row 7 has not yet
                                                left the lane
slot out            ``free_slots``              a prediction slot is taken
credit out          ``credits`` of the column   an inverse-transpose credit is held
                    pass
==================  ==========================  ==========================================

The gate runs in reset because every flop behind it takes the synchronous
reset. The reset synchronizer asserts asynchronously, so the gate opens as
soon as ``rst_n`` falls at the pins.

The gate's latch takes the enable while ``clk`` is low, so the enable of a
cycle decides whether the lane clock rises at the end of that cycle. A lane
is idle in a cycle in which it takes no row, receives no table write, holds
no row, has no block in flight, has every slot and credit returned, and is
out of reset. A lane that has been idle for 2 cycles gets no edge of its
clock until it takes a row, receives a table write or is reset. The second
cycle covers the table write, which reaches the enable one register later.
A row taken at an edge gives the lane clock an edge at the next one, and a
table write gives one at the second edge after it. A row 0 accepted at
``in_`` reaches an idle lane's input buffer two edges later, so that lane's
clock rises at the third edge.

Gating saves power only and is not seen at the ports.

3.6 Latency
-----------

Latency is counted from the cycle in which a block's row 7 is accepted at
``in_`` to the cycle in which its row 7 is presented at ``rec_``, and must not
exceed 120 cycles without back-pressure.

At fewer than four lanes a lane takes one block per 32 cycles, and the
bound holds while row 7 of every block is accepted at least 32 cycles after
row 7 of the block ``LANES`` before it, which is the block before it in the
same lane. The condition is counted from a time at which every accepted
block has left ``rec_`` and ``lvl_``, when the lanes are idle, such as the
rise of ``in_ready`` after reset. Blocks so spaced take at most 102 cycles
at ``LANES`` = 2, 3 and 4 in run 41. For a block whose rows are accepted in
consecutive cycles, the spacing of row 7 is that of row 0. Spacing row 0
alone does not give 102 cycles when a block's rows are spread over more
cycles: run 41 measures up to 116 cycles at ``LANES`` = 2 and 109 at
``LANES`` = 3 with random gaps between rows.

A block that comes sooner waits for its lane, and the blocks after it in
that lane wait behind it even when they are so spaced, because a source at
the lanes' rate keeps the backlog. Each cycle by which a later block of the
lane comes after the spacing shortens the wait by one cycle. A burst of 5
blocks at ``LANES`` = 2 takes 134 cycles (run 37). Behind a continuous
source, ``in_ready`` paces the blocks to the spacing, and the latency stays
above the bound for as long as the source keeps offering (run 41). At
``LANES`` = 2 it rises by 16 cycles every two blocks to 166 at block 8 and
then stays at 128 and 144 cycles alternately. At ``LANES`` = 3 it reaches
136 at block 15 and then stays at 128, 128 and 136 cycles. A pause at
``in_`` is counted in the cycles between one block's row 7 and the next
block's row 0 in which no row is accepted, cycles in which ``in_ready``
holds that row 0 included. Behind such a source, a pause of 62 cycles at
``LANES`` = 2, or 24 at ``LANES`` = 3, keeps the blocks after it within 120
cycles while they come no sooner than the spacing, and a pause of 80 or 42
cycles keeps them within 102, whichever block the pause follows (run 42).
The cycles in which ``in_ready`` holds the row 0 do not move the next block
past the spacing, so they shorten no wait. Once the latency has settled,
from block 9 at ``LANES`` = 2 and block 13 at ``LANES`` = 3, ``in_ready``
holds row 0 for 16 cycles after each block of 144 cycles at ``LANES`` = 2,
for 8 after each block of 136 at ``LANES`` = 3, and for none after a block
of 128. A pause of 40 or 58 cycles is then enough after any block at
``LANES`` = 2, and after a block of 128 cycles 24 or 42 are enough at
``LANES`` = 2, or 16 or 34 at ``LANES`` = 3. Only a pause after block 8 at
``LANES`` = 2, the block of 166 cycles, needs 62 and 80.

The top-level bench, at ``LANES`` = 4, measures 102 cycles for the worst
block of every run without back-pressure, against 97 in release 1.2. The
lane alone measures 98 cycles in the lane bench, from row 7 at its input to
row 7 taken at its output. The following table splits the
102 cycles as the RTL takes them, with the change against release 1.2 in
each step. Each time is the cycle of the event after row 7 was accepted at
``in_``.

==============================================================  ======  ======  ======
Step                                                            Cycles  At      Change
==============================================================  ======  ======  ======
``in_`` forward slice, dispatcher output register               2       2
row 7 waits in the input buffer behind rows 3 to 6              8       10
row pass, five stages, then the two transpose writes of row 7   5       15      +2
transpose read of row 7, now last, to the first beat            7       22      -1
column pass, beats 1 to 31 at one per cycle                     31      53
quantizer, four stages                                          4       57      +1
dequantizer, four stages, last coefficient leaves               4       61      +1
horizontal pass of rows 2 to 7, third butterfly stage           12      73      +1
vertical pass, 10 steps                                         10      83      +1
residual lands, prediction added, row 0 offered                 3       86
rows 0 to 7 at one per 2 cycles, row 7 taken by the collector   14      100
collector forward slice, output forward slice, at ``rec_``      2       102
==============================================================  ======  ======  ======

The step from the transpose read of row 7 to the first beat covers the
column select, the gather, the hold, the beat stage with its operands and
the table read. Release 2.0 adds stages to the column pass (section 3.2)
but reads row 7 last instead of fifth, and the step is one cycle shorter
than in release 1.2. The horizontal pass reads rows 2 to 7 at one per 2
cycles and ends when row 7 is stored in the block buffer. The forward half
takes 59 cycles of the total (rows 2 to 7 of the table), the same as in the
lane bench. The 18 cycles left below the bound are kept for wire stages that
placement or the clock tree may ask for.

3.7 Rounding offset
-------------------

The table builder sends R in bits 58:54 of every table word that it writes,
and 0 while it builds the flat tables after a clk reset. Bits 63:59 stay 0.
Each lane registers the word with the rest of the table write (section 3.2)
and loads R into a 5-bit register, ``lane_rounding``, on every table write.
The SRAM word keeps its layout of section 4.2, so R is not stored in the
multiplier table. Tables are written only while every quantizer is idle,
after a clk reset and during the hold of a commit, so a lane's R changes only
between blocks and every block uses the R of its own list.

The quantizer forms the offset f(R, s) of section 2.4 in a 26-bit register,
``offset``, which is loaded one cycle before the second-stage sums that use
it. Blocks reach the quantizer in the order of their tags, so a 2-bit
counter, ``offset_tag``, moves on after beat 31 of each block leaves the
first stage, and ``offset`` is loaded in every cycle from R and the
``block_shift`` of the next tag. The offset row therefore starts at flops.
It must never start at the multiplier-table read register, which already
drives the slice products of the first stage, and which started the worst
setup path of the release 1.1 layout.

The offset row enters the 28-bit low partial sum of the second stage with
slices 0 and 1 (section 2.8). The third stage adds the high partial sum, and
only bits 36:16 of the 37-bit total survive the shift. In release 1.2 the
offset row entered the first stage's slice-0 sum, which grew from 26 to 27
bits, and release 1.2 changed neither latency nor throughput.

The registers that release 1.2 added to release 1.1 are given in the
following table. Release 2.0 keeps all but bit 26 of the two slice-0 sums,
which it no longer has.

=================================  =====================  ============  ====
Register                           Instance               Domain        Bits
=================================  =====================  ============  ====
R in the registered table write    each lane              ``clk``       5
``lane_rounding``                  each lane              ``clk``       5
``offset``                         ``u_quantizer``        ``clk``       26
``offset_tag``                     ``u_quantizer``        ``clk``       2
bit 26 of the two slice-0 sums     ``u_quantizer``        ``clk``       2
per lane                                                                40
shadow offset                      ``u_list_registers``   ``ring_clk``  5
clk-side copy of the offset        ``u_commit_crossing``  ``clk``       5
R in the builder's table word      ``u_table_builder``    ``clk``       5
in all, with 4 lanes                                                    175
=================================  =====================  ============  ====


4 Memories and buffers
======================

4.1 SRAMs
---------

The 19 SRAMs are the kit's macros behind wrappers named by function, as listed
in the following table. Every SRAM output is registered next to the macro, so
a read issued at edge t gives data after edge t + 1. No wrapper reads and
writes one address of a 64x64 in the same cycle. The SRAMs have 31 clock
pins, 19 of which are gated on their port enables (section 4.4).

====================  ==================  ======  ===================================================
Use                   Macro               Count   Word
====================  ==================  ======  ===================================================
prediction hold       fakeregfile_64x64   1/lane  pixels 4h to 4h+3 of one prediction row
forward transpose     fakeregfile_64x64   1/lane  four 16-bit row pass outputs
inverse transpose     fakeregfile_64x64   1/lane  low 16 bits of four 18-bit coefficients
multiplier table      fakeram_256x64      1/lane  two positions, each MF and w
neighbor line         fakeram_256x128     3       12 line pixels
====================  ==================  ======  ===================================================

4.2 Word layouts
----------------

The multiplier table word at address m x 32 + b, with b = (u / 2) x 8 + v and
u even, holds positions (v, u) and (v, u + 1) of QP mod 6 = m. The table uses
192 of its 256 words. Its fields are given in the following table.

========  ================
Bits      Field
========  ================
18:0      MF(v, u)
26:19     w(v, u)
45:27     MF(v, u + 1)
53:46     w(v, u + 1)
63:54     zero
========  ================

In release 1.2 the builder's write word also carries R in bits 58:54. The
lane keeps R in a register of its own (section 3.7) and writes bits 63:54 of
the SRAM word as zero, so the stored word is unchanged.

The prediction hold word at address tag x 16 + v x 2 + h holds prediction
pixels 4h to 4h + 3 of row v of the block held in slot tag, with pixel 4h + i
in bits 10i + 9 to 10i and bits 63 to 40 zero.

The forward transpose word holds t[v][4h] to t[v][4h + 3], with value i in
bits 16i + 15 to 16i. The column pass reads columns 4h to 4h + 3 from the
eight words of one h.

The inverse transpose word at address slot x 16 + v x 2 + h holds the low
16 bits of d[v][4h] to d[v][4h + 3], written with the bit mask of the two
coefficients of one beat. Bits 17 and 16 of every coefficient are kept in
flops beside it.

The neighbor-line word at address a holds line pixels 12a to 12a + 11, with
pixel 12a + i in bits 10i + 9 to 10i and bits 127 to 120 zero. The bank is
a[9:8], and addresses 683 to 1023 read as zero without an SRAM access. The 683
words hold 8,196 pixels, which covers the 8,192 of the widest line.

4.3 Flop buffers
----------------

The buffers held in flops are given in the following table. The input and
output buffers cover the quarter-rate lane against the full-rate links and the
collector's issue order.

=============================  =======================  ==================================
Buffer                         Size                     Reason
=============================  =======================  ==================================
lane input rows                4 rows of 160 bits,      8 rows arrive in 8 cycles and
                               the oldest in entry 0    drain one per 2 cycles
lane level rows                18 rows (8 pairs and     the collector takes one lane's
                               1 pair in assembly)      8 rows at a time, and rows wait
                                                        for the range verdict
                                                        (section 3.4)
lane range verdicts            3 blocks                 verdicts come before the rows
                                                        of their block leave
lane reconstructed rows        5 entries                the same, 4 gave 40 cycles per
                                                        block
inverse block buffer           64 x 18 bits             vertical pass after the row pass
inverse transpose top bits     2 slots x 64 x 2 bits    upper bits of the 18-bit values
line write queue               1 entry                  row 7s are at least 8 cycles apart
                                                        and a write takes at most 5
read response slots            4                        reads never wait on the response
=============================  =======================  ==================================

4.4 SRAM port clock gates
-------------------------

In each lane the prediction-hold write and read, the forward-transpose write
and the inverse-transpose read have a clock gate of their own, and so does
the single clock pin of each line SRAM, 19 gates in all. The gate sits in the
SRAM wrapper (``tq_clock_gate``, the kit's ICGx1). Its enable is the port's
enable itself, the signal that drives ``wen_in``, ``ren_in`` or ``ce_in`` of
the macro, and ``scan_en`` drives its test enable. Its parent clock is the
lane clock for a lane SRAM and ``clk`` for a line SRAM. The parameters
``WRITE_GATE`` and ``READ_GATE`` of ``tq_regfile_64x64`` select the gated
ports of a register file, and ``tq_ram_256x128`` always gates its clock. With
the 18 register gates of each lane (section 3.5) and ``u_lvl_gate`` of the
``lvl_`` data register at the top (section 1.2), the block has 92 clock
gates, 88 in the lanes and 4 at the top.

The gated pins are given in the following table. A lane instance lies under
``g_lane[n].u_lane``. Enabled cycles are counted in the workload of run 14,
per 32-cycle block for a lane port and over the whole workload for a line
SRAM.

==============================  ====  =================================  ==========  ==============
SRAM                            Pin   Enable in the RTL                  Source      Enabled cycles
==============================  ====  =================================  ==========  ==============
``u_pred_hold``                 wclk  ``pred_write``                     decoded     16 per block
``u_pred_hold``                 rclk  ``pred_read_enable``               decoded     16 per block
``u_forward_transpose``         wclk  ``transpose_write``                two flops   16 per block
``u_back.u_transpose.u_store``  rclk  ``issue_first || issue_second``    decoded     16 per block
``u_line_store.g_bank[0]``      clk   ``operation_valid`` and bank 0     decoded     1,305
``u_line_store.g_bank[1]``      clk   ``operation_valid`` and bank 1     decoded     351
``u_line_store.g_bank[2]``      clk   ``operation_valid`` and bank 2     decoded     245
==============================  ====  =================================  ==========  ==============

``transpose_write`` is the OR of the flops ``write_low`` and ``write_high``
of ``tq_forward_row``. The other enables are decoded in the cycle in which
they act. ``pred_write`` comes from ``second_cycle`` and the head of the
lane's input buffer, ``pred_read_enable`` from the reconstruction state and
the reserved entries of the reconstructed-row buffer (``tq_lane_back``), the
inverse-transpose read from the count of beats received, which is registered
a cycle ahead from the dequantizer's ``coef_valid_next``, and the free rows
of the block buffer, and a line SRAM's chip enable from the read issue, the
merge engine and bits 9 and 8 of the word address (``tq_line_store``).

The ports that stay on the lane clock alone, 12 pins in all, are given in the
following table.

==============================  ====  ====================================  ==============  ==================================
SRAM                            Pin   Enable in the RTL                     Enabled cycles  Reason
==============================  ====  ====================================  ==============  ==================================
``u_forward_transpose``         rclk  ``transpose_read``                    32 per block    enabled on every cycle of a block,
                                                                                            so a gate would save nothing
``u_back.u_transpose.u_store``  wclk  ``coef_valid``                        32 per block    the same
``u_multiplier_table``          clk   ``table_write_held || table_read``    32 per block    the same, and the lane clock check
                                                                            and the table   watches this pin (section 10.2)
                                                                            writes
==============================  ====  ====================================  ==============  ==================================

The gate's latch takes the enable while the parent clock is low, so a gated
pin rises exactly at the edges that end the cycles in which its port is
enabled. The macro acts on an edge only when its port is enabled, and its
read data holds between reads, so the gates change nothing at the ports. In
shift mode ``scan_en`` holds every gate open. The timing of the enables is
given in section 8.1 and the tree that clocks the gates in section 6.8.


5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has two clocks, asynchronous to each other, as given in the
following table.

============  ========  ============================================
Clock         Period    Logic
============  ========  ============================================
``clk``       625 ps    links, lanes, collector, line store, builder
``ring_clk``  10 ns     ring stage, shadow list, status
============  ========  ============================================

Uncertainty is 21 ps for setup and 8 ps for hold in every mode. Main-clock
skew is at most 60 ps. It is the spread of clock arrival over every sink of
``clk``, SRAM clock pins included, at the slow corner with extracted
parasitics and without the OCV derates, which are timing margin and not a
property of the tree. The lane clock gates are described in section 3.5 and
the SRAM port gates in section 4.4.

The clocks meet at the following crossings, and nowhere else. The instances
are those of ``u_scaling_list`` and the top.

=========================  ==============  ====================================  ===============================
Signal                     Direction       Scheme                                Instance
=========================  ==============  ====================================  ===============================
commit request             ring to clk     two-flop synchronizer                 u_commit_crossing.
                                                                                 u_request_sync
commit acknowledge,        clk to ring     two-flop synchronizer, two bits       u_list_registers.
tables ready                                                                     u_return_sync
shadow list, 64 x 8, and   ring to clk     held data, copied into the clk-side   u_commit_crossing
shadow offset, 5 bits                      weights and offset in the idle state
                                           on the synchronized request
``rst_n``                  outside to clk  reset synchronizer                    u_reset_sync
``ring_rst_n``             outside to      reset synchronizer                    u_ring_reset_sync
                           ring_clk
=========================  ==============  ====================================  ===============================

5.2 Resets
----------

Each domain has an active-low reset that is asserted asynchronously and
released through a reset synchronizer. All other flops take the synchronized
reset synchronously, and data registers whose valid bits cover them have no
reset. While a domain is in reset, every ready and valid output of it is low,
so no port accepts or offers a transfer.

The five flops that drive the valid and ready outputs of ``clk``
(``in_ready``, ``rec_valid``, ``lvl_valid``, ``nbr_req_ready`` and
``nbr_rsp_valid``) take ``rst_n`` itself on their asynchronous reset pins, so
these ports are low from the moment ``rst_n`` falls, whatever state the reset
synchronizer is in. They also take the synchronized reset synchronously, so
their inputs stay low for two edges after ``rst_n`` rises, and the release
of ``rst_n`` at their reset pins cannot change them and needs no timing.
Their assertion is bounded by the maximum delay of ``rst_n`` (section 8.3).
These flops have no scan twin in the kit and stay off the scan chains, like
the flops of the reset synchronizers. The outputs of ``ring_clk`` are gated
by the synchronized ``ring_rst_n``, which asserts asynchronously.

The first build of release 2.0 gated these outputs with ``rst_n`` after
their flops instead, because flops cleared by the synchronized reset on their
reset pins failed the locked testbench in ``reset_ring`` (seed 6) and
``reset_both`` (seed 7). From a random power-up state the synchronized reset
can start low and never fall, so in simulation those flops were not cleared
before the testbench first looked at the outputs. The gate put a path from
the ``rst_n`` pin on the west edge to the ``lvl_`` pins at the east end of
the north edge into a budget of 625 - 390 = 235 ps, which missed by 23.3 ps
after the clock tree. The flops on ``rst_n`` itself serve both ends.

The minimum length of each reset is 50 ns, for ``rst_n`` and ``ring_rst_n``
alike, with both clocks running. The logic itself needs one rising edge of the
synchronized reset in its own clock. The 50 ns, which is 5 ``ring_clk``
periods and 80 ``clk`` periods, also covers the phase of the assertion against
each clock and the flush of the acknowledge and tables-ready synchronizers, so
that each side sees current values at release.

What each reset does, alone and together and in each phase of a commit, is
specified in *Organetto-TQ interface*, section 7. In short, a clk reset returns
the lane tables to the flat list with R = 0 and cancels a pending commit, and
a ring reset returns the shadow list to flat and the shadow offset to 0,
clears pending, ``error`` and ``address_error``, and leaves the lane tables
and their offsets as committed.

5.3 Reset to ready
------------------

After ``rst_n`` is released, the table builder fills every lane's table from
the flat list (w = 16) with R = 0, whatever the shadow offset holds, and
``in_ready`` stays low until the last word is written. The builder does not
raise ``hold_request`` for this fill, because the low tables-ready already
holds ``in_ready`` low. From the release of the
synchronized reset to tables-ready the fill takes 2,115 ``clk`` cycles. The
top-level bench measures 2,118 cycles from the release of ``rst_n`` at the
port to the first cycle with ``in_ready`` high, which adds the reset
synchronizer and the flop that takes tables-ready to ``in_ready``. The other
ports are ready a few cycles after their reset, as given in *Organetto-TQ
interface*, section 7.4.

5.4 Scaling-list commit
-----------------------

Ring writes load a 64-entry shadow list and a 5-bit shadow offset in the ring
domain. A write to the commit register sets the request flop, which is the
pending bit, and starts one four-phase crossing to the clk domain. The clk
side copies the whole shadow, offset included, into its own weights and
offset 2 to 3 ``clk`` cycles after the request rises, and raises
``hold_request`` at the same time. The dispatcher stops at the next block
boundary. By then rows 0 and 1 of the next block can already sit in the two
input slices, so at the port ``in_ready`` falls up to two rows into that
block. ``hold_granted`` rises once the dispatcher's links have been empty for
3 cycles and a registered copy of every lane's ``quant_idle`` is high, and it
falls one cycle after ``hold_request`` falls.

The builder has four radix-2 restoring dividers in two pairs, each pair
dividing the even and the odd position of a table word, and the pairs take
alternate words. A divider makes one trial subtraction a cycle, so a
quotient takes 20 cycles (one load and 19 steps), and a word starts every
10 cycles. Its operands are fetched, its dividends registered in the next
cycle, and its pair loaded in the cycle after. The dividers are held in load
while no table is built, so that their registers do not toggle.

The 192 words are written to every lane at once, the last of them in the
1,933rd cycle after the grant. The build lasts 2,114 cycles from the grant,
as with the two radix-4 dividers of release 1.2, so the time from reset to
``in_ready`` and the hold of a commit are unchanged. ``hold_request`` falls
at the edge that ends the 2,114th cycle after the grant, 181 cycles after
the last table write, and the acknowledge rises at the same edge. The ring
side clears the request, which is the pending bit, when it sees the
acknowledge, and the clk side then drops the acknowledge. The shadow is not
written while the request or the synchronized acknowledge is high, so the
clk side reads held data. With ``clk`` at 625 ps, the top-level bench
measures 1,510 ns from the commit write to the end of the crossing (run 35).

Every block that the dispatcher passed before the hold uses the old list and
offset, and every later block the new ones, including the block whose first
rows waited in the input slices. No block uses a mix. The offset reaches the
lanes with the table words (section 3.7), so this rule covers it. ``in_`` is
held for the drain of the blocks in flight and the 2,114 build cycles, which
take 1.32 us at 625 ps (1.5 us at 709 ps).

After a ring reset the clk side finishes a build that it has started and
raises no acknowledge for it. A new commit can then be accepted at once, and
the clk side takes its copy once the earlier build ends. The shadow is
reloaded with 16, and the shadow offset with 0, at the first ring edge after
the release at which the synchronized acknowledge is low, so that no build
can take part of a reloaded shadow. List, rounding and commit writes are
refused until the reload, which would otherwise overwrite them.

5.5 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 10 ns. In ``func``, ``scan_en`` is 0.


6 Floorplan
===========

6.1 Outline
-----------

The outline is a rectangle of aspect 2:1 at 63% utilization, with utilization
taken as the area of standard cells and macros over the core area. For a
synthesized cell area A, the core area is (A + 9,831 um2) / 0.63, its width is
the square root of twice that, rounded up to a site, and its height half the
width, rounded to a row.

Run 04 in runs/ synthesized 20,039 um2 of cells, which gives a core of 308.0 um
by 153.9 um (307.962 by 153.900) at 0.630. The core margin is 2.16 um on each
side, so the die is 312.3 um by 158.2 um.

The RTL was frozen at commit e604df9, after the inverse range rule and the
slice data-load change, and the outline froze with it. Run 07 synthesized
it to 21,078 um2 of cells, which gives a core of 314.28 um by 157.14 um at
0.630 and a die of 318.60 um by 161.46 um. Later RTL changes need a reason
from a report, a review or a failing test, and are recorded in runs/.

In releases 1.0 to 1.2 the frozen outline was held as fixed figures in the
flow settings, so that the pins, the power grid and the reserved tracks
stayed where they were when the netlist changed. Release 2.0 has a new
outline, which the floorplan stage computes from the synthesized area by the
rule above, in whole rows and sites (CORE_UTIL, CORE_ASPECT and
CORE_MARGIN). The stage measures the netlist's utilization in that core, and
fails when it lies more than one point from 63%. The 2.0 RTL synthesizes to
23,982.5 um2 of cells (run 25), which gives a core of 327.78 by 163.89 um at
0.629 and a die of 332.10 by 168.21 um.

6.2 Macros
----------

The macros, their sizes and their pins are given in the following table. Every
signal and supply pin of these macros lies on M4 along one side edge, the west
edge in orientation N and the east edge in FN, and the macros block M1 to M4
only, so M5 to M7 route over them.

==================  =====  ==============  ==========  ===========  ===========
Macro               Count  Size (um)       Area (um2)  Signal pins  Total (um2)
==================  =====  ==============  ==========  ===========  ===========
fakeram_256x128     3      16.72 x 84.00   1,404.48    267          4,213.44
fakeram_256x64      4      16.72 x 42.00   702.24      139          2,808.96
fakeregfile_64x64   12     8.36 x 28.00    234.08      208          2,808.96
total               19                                              9,831.36
==================  =====  ==============  ==========  ===========  ===========

6.3 Arrangement
---------------

The arrangement follows the data flow, as sketched below.

::

     north edge, west to east:   in_   rec_   nbr_   lvl_
     +-------------------------------------------------------------------+
     | in slices, dispatcher | collector, rec slices | line ctl, lvl sl. |
     |-------------------------------------------------------------------|
     | lane 0    | lane 1    | lane 2    | lane 3    |  line store logic |
     |           |           |           |           |                   |
     | 4 SRAMs   | 4 SRAMs   | 4 SRAMs   | 4 SRAMs   |  3 x 256x128      |
     +-------------------------------------------------------------------+
     west edge: clk, rst_n, ring_clk, ring_rst_n, ring_in_, ring_out_, scan_

The link slices sit under their pins on the north edge, and the collector
reaches the level slices through a registered hop. The three line SRAMs stand
side by side against the east edge, flush with the south edge, in orientation
N with their pins facing west, each with a 4.32 um channel on its pin side.
They take 63.12 um of the width.

The lanes share the remaining width, 244.8 um at a pitch of 61.18 um in
release 1.2 and 264.6 um at a pitch of 66.15 um in release 2.0. Each lane's four
SRAMs are flush with the south edge as two facing pairs, so that every pin
edge faces a channel inside the lane:

::

    regfile FN | channel | regfile N    regfile FN | channel | table N

Each lane's logic is guided into its column above its SRAMs by a region
120.3 um tall in release 1.2 and 133.5 um tall in release 2.0. The regions guide global placement only and are removed before
repair, because repair buffers join no region.

6.4 Pin channels
----------------

Each SRAM pin rises to M5 in the channel beside its pin edge, with a via on
every second M4 track of one M5 column, and its wire then leaves north in the
channel or over the macro on M5 and above. Half of the M5 tracks in a channel
are given to these escapes. On that rule one M5 column serves the pins of each
macro, so the channel width is set by the 4.32 um minimum, which leaves room
for the SRAM output registers and the hold buffers of the SRAM inputs next to
the pins. The lane pitch leaves 10.7 um per lane beyond the SRAMs and the
minimum channels, and the spare is split between the two channels, which are
9.67 um each in run 04 and 12.15 um each in release 2.0.

6.5 Pins
--------

The link pins sit on the north edge on M5, in the order rows in,
reconstructed rows, read port, levels. The clocks, resets, ring links and
scan ports sit on the west edge on M4 over the middle half of its height.
The pitches come from the die, as given in the following table.

=============  ===================================  ===================================
Pins           Release 1.2                          Release 2.0
=============  ===================================  ===================================
north, M5      0.528 um, x = 4.1 to 294.0 um        0.576 um, x = 4.1 to 320.4 um
west, M4       1.872 um                             1.968 um, y = 43.1 to 121.8 um
=============  ===================================  ===================================

No pin sits on a reserved track. The order within each group is given in *Organetto-TQ
integration notes*, section 4. At placement, every signal port other than
the clocks gets a buffer of its own next to its pin (BUFx3_ASAP7_75t_L, which
repair may resize), so that the logic behind a pin never drives or loads the
port directly.

6.6 Technology rules
--------------------

The rules are generated at build time by script from the installed kit, and
only tighten it.

- Clock nets above the leaf buffers route on M6 and M7 only.
- Every cell with six or more signal pins gets one placement site of padding on
  each side.
- Every fourth M6 and M7 track is reserved for the encoder top's frame-store
  buses, which cross the block.

The trunk nets are the clock nets whose loads are all cells of the tree. They
route on M6 and M7, and use lower layers only for pin access, within 1 um of
a pin that the net connects. The leaf nets, which reach registers and SRAMs,
may use any signal layer.

The reserved tracks are every fourth M6 track (horizontal) and every fourth
M7 track (vertical), counted from the kit's track origin, over the whole die.
Blocking them over the core alone let the router use them in the 2.16 um
margin. They are blocked in the routed database for wires and via pads alike,
and no supply shape lies on one.

Signals route on M2 to M7, and M8 and M9 carry power only. Well taps are
placed every 25 um.

6.7 Placement
-------------

Run 04 in runs/ goes from RTL to a placed design in 1.5 minutes. Its results
at the slow corner, with ideal clocks, 5% derate and 21 ps of uncertainty, are
given in the following table. They rest on the typical-only SRAM views and are
estimates.

=============================  ===============  ===============
Result                         Run 04 (1.0)     Run 25 (2.0)
=============================  ===============  ===============
clock period                   709 ps           625 ps
utilization after repair       70%              71%
worst setup slack              +12.6 ps         -40.2 ps
total negative setup slack     0                -1,558 ps
worst hold slack               -6.3 ps          +18.1 ps
=============================  ===============  ===============

At 625 ps placement is 6.4% of the period short, in the row pass's first
stage and the quantizer's slices. Placement uses RVT and LVT cells only,
and the SLVT cells of late paths come after the tree (section 6.9).

The hold slack before the clock tree is not a result, and hold is repaired
after it.

6.8 Clock tree
--------------

The tree of ``clk`` is built from LVT buffers, BUFx4 to BUFx12f with a BUFx16f
root, for a skew of 40 ps, which leaves room below the 60 ps limit for what
routing adds. Its nets above the leaf buffers route on M6 and M7. It is
repaired after it is built and again after global routing. ``scan_en`` is not
a clock and gets its buffer tree from the repair after placement.

The SRAM clock pins are taken off their nets before the tree is built and
joined to it afterwards. Each SRAM clock pin is clocked from a
BUFx16f_ASAP7_75t_L of its own placed at the pin, 31 in all, and pins of one
macro on the same clock would share one. The buffer of an ungated pin is
driven from the parent net of the nearest leaf buffer of its tree. An SRAM
clock pin loads as much as about forty register clock pins, and when the
SRAMs hung directly on leaf nets they were clocked 140 ps late.

A port gate of section 4.4 is taken off the tree with its pin. After the tree
is built, the gate drives its pin's buffer and is tapped one tree level
higher, on the net into the parent of the nearest leaf buffer, or on the
parent net itself where that parent is the root of its tree. The delay of
the gate then takes the place of one tree level, so the pin is clocked with
the registers. A gate does not drive an SRAM pin directly, because the ICGx1
is never sized and would take 180 to 196 ps into the 25 fF pin at the slow
corner, with a rise slew over the pin's 227 ps limit (*Organetto-TQ design
review*, finding 18). The net from a gate to its buffer lies above the leaf
buffers, so it is a trunk net and routes on M6 and M7 (section 6.6).

The skew of section 5.1, measured by the skew check on the final layout of
run 12 (release 1.0), is given in the following table, with the insertion
delay over every ``clk`` sink, SRAM clock pins included. In release 1.1 each
gated SRAM pin is measured through its gate and buffer.

==========================================  ==============
Result                                      Slow corner
==========================================  ==============
spread of arrival over every ``clk`` sink   34.9 ps
insertion delay                             309.8 to 344.8 ps
==========================================  ==============

With the OCV derates applied, the same check reads 82.4 ps, which is why the
skew is defined without them.

6.9 Repair, routing and fill
----------------------------

Repair after the tree works to margins of 5 ps on setup and 5 ps on hold, and
after global routing to 10 ps on hold. It may spend area for slack at the
flow's setting of 10 for each percent of the period. In run 12 repair added
about 3,700 hold buffers after the tree and 3,000 after global routing, and
no SLVT cell was used.

From release 2.0 on, the layout stages read the SLVT cells too, but the
repair may not choose them. After each setup repair (the tree, global
routing and the routed repair), the cells of the paths within 5 ps of
failing take the SLVT flavour of their own size, which changes neither their
place nor their pins, for up to four rounds, and the SLVT share is checked
against 25%. In run 25 the swaps after the tree took setup from -48.3 ps
before them to +2.2 ps, repair added 3,791 hold buffers after the tree and
4,135 after global routing, and 3,771 cells (2.1%) are SLVT in the final
layout. A swap may be taken back by a later repair, which sizes among RVT
and LVT.

Detailed routing starts only from a global route with no overflow, and the
global route of run 12 uses 20.0% of the routing resources.
Fill uses the decap and filler cells of both threshold flavours, because each
row carries the implant of the cells beside it. The SRAM cells stay empty in
the GDS, because the kit's SRAM views come with no layout.

The last violations are fixed by an ECO stage on the routed database
(flow/eco.tcl). It reads the routed layout with its extracted wires,
repairs setup and then hold at both corners, legalizes only new, resized
and moved cells, reroutes only the nets whose pins changed, and writes its
views back under the final names, keeping the routed ones as pre_eco. It
names no instance. Scan flops are barred in synthesis only, so every repair
of the layout may size them among themselves (run 11). On the layout of run
11 the stage added 214 hold buffers and took fast-corner hold from +1.2 ps to
+8.2 ps with setup unchanged at +7.4 ps. From release 2.0 on the stage also
repairs the design rules after its hold buffers, and its hold once more,
because a BUFx2 hold buffer on six SRAM write-mask pins left a 458 ps slew
at the slow corner in run 23.

6.10 Functional ECO of release 1.2
----------------------------------

Release 1.2 is made as a functional ECO on the final database of release 1.1.
The RTL, testbench and flow of release 1.1 stay as released, so that make
rebuilds that database. The changes to the RTL and the testbench are patches
in eco/, which make applies to a copy (flow/rounding.mk).

The patched RTL is synthesized with the flow's synthesis script, and every
operator that the patch leaves alone is built as the release 1.1 run built
it. The ECO stage (flow/rounding_eco.tcl) then takes the release 1.1 final
database to the patched netlist in the following steps.

1. The old cones of the slice-0 sums are taken out whole, as far as their
   gates serve nothing else, so that the new cones can be placed where the
   old ones stood.
2. The fan-in cones of the changed registers and of the new registers are
   copied from the patched netlist. The changed registers are the slice-0
   and stage-2 sums, the error flag and the ring answer bytes. A gate built
   exactly as a release 1.1 gate from matching inputs is not copied, because
   the net of the layout serves.
3. The gates left without a load are swept.
4. The new cells are placed among the locked cells of the start,
   timing-driven, the slice-0 cones first.
5. Each new flop is connected to the nearest leaf net of its own clock, at
   most 4 new flops to a leaf.
6. The new flops are stitched in pairs into chains of their own clock, each
   pair before the nearest flop of the start (section 9).
7. The changed nets are routed incrementally.

A repair stage (flow/rounding_repair.tcl) then repairs setup and hold on the
extracted wires, with every kept release 1.1 cell locked and left at its
size. It then gives the cells of late paths, kept cells among them, the SLVT
flavour of their own size, which keeps every place and wire. No kept release
1.1 cell moves. The technology rules of section 6.6 apply to every new cell
and wire.

The copied cones are larger than the growth of the netlist, because a copied
slice-0 sum brings its whole multiply and a ring answer byte its read mux.
The structural match of step 2 keeps them small where nets of the layout
serve. The ECO stage reports the cells that it copies, removes and places,
and sign-off counts the cells added to and removed from the release 1.1
layout.

In run 19 the ECO stage took out 4,277 gates of the old slice-0 cones,
copied 5,928 cells, swept 1,288 gates left without a load and moved no cell
of the start. With the scan-path inverter it added 5,929 cells and removed
5,565, and the repair added 104 hold buffers.

The ECO has its own sign-off configuration, signoff/organetto_tq_eco.toml.
It includes the same locked limits and names the patched RTL and testbench.
Its frozen table starts from the release 1.1 final database and keeps the
ports, pins, pin order, outline, placement and clock tree. Its goals are
given in the following table.

==================  ==========================================================
Goal                Limit
==================  ==========================================================
``cells_moved``     0, no kept release 1.1 cell moves
``cells_added``     at most 8,000
``power_mw``        at most 186.7 mW at the workload with R = 0, 1% over
                    the 184.9 mW of release 1.1
==================  ==========================================================

Setup of the ECO layout is checked at the slow corner, and the worst path
through the slice-0 sum is reported beside the worst path of the layout.

In run 20 the worst setup slack of the ECO layout at the slow corner is
+8.7 ps, on the path from ``block_shift[0]`` of lane 0's input stage into
the dequantizer's reduced sum (``sum_reduced[1][28]``). The worst path
through the slice-0 sum has +10.3 ps: it starts at ``beat_magnitude[7]``
of lane 1's column stage and ends at ``product_slice0[1][23]``. The worst
path into the offset registers has +19.1 ps and starts at the beat counter
(``beat_index[3]``), not at the table read register. Release 1.1 had
+12.9 ps in run 16.

Hold of the ECO layout is checked at the slow and fast corners.

In run 20 the worst hold slack of the ECO layout is +5.8 ps at the fast
corner and +17.9 ps at the slow corner (release 1.1 in run 16: +8.9 ps
and +24.6 ps).


6.11 Spare cells of release 2.1
-------------------------------

Release 2.1 adds groups of spare cells to the routed 2.0 layout, so that a
fault found after the base layers are made can be fixed in the metal and via
layers alone. Every 2.0 cell keeps its place, every 2.0 wire its shape, and
the tree its structure. The stage (flow/spares.tcl and the scripts beside
it) reads the repaired 2.0 database and writes its database, DEF, netlist,
parasitics, constraints and GDS into build/flow/spare/, so that the 2.0 final
database stays as the start of the ``[frozen]`` comparison and no rule of the
flow can copy it back over the spares.

A group holds the cells of the following table, all LVT, because a late fix
on a setup path cannot afford a slower cell and the setup repair of 2.0
chose LVT for most of its new cells (4,716 of 9,620 rebuffered and remapped
cells, against 4,904 RVT). The widest gates are the half-drive versions.
With the x1 versions (0.648 um and 0.540 um) the 2.0 fill leaves no free
run wide enough within 30 um of the densest cells of lane 3, at 32.3 um and
30.5 um, while the half-drive cells (0.486 um and 0.324 um) fit. The flow
bars half-drive cells from synthesis and repair to ease routing, which
does not concern a few spares.

==============  ====================  =====  =========================================
Role            Cell                  Count  Pins tied low
==============  ====================  =====  =========================================
``tielo``       TIELOx1_ASAP7_75t_L   1      none, drives the group's tie net
``inv``         INVx1_ASAP7_75t_L     2      A
``buf``         BUFx4_ASAP7_75t_L     2      A
``nand2``       NAND2x1_ASAP7_75t_L   2      A, B
``nor2``        NOR2x1_ASAP7_75t_L    2      A, B
``aoi21``       AOI21x1_ASAP7_75t_L   1      A1, A2, B
``oai21``       OAI21x1_ASAP7_75t_L   1      A1, A2, B
``aoi22``       AOI22xp5_ASAP7_75t_L  1      A1, A2, B1, B2
``oai22``       OAI22xp5_ASAP7_75t_L  1      A1, A2, B1, B2
``xor2``        XOR2xp5_ASAP7_75t_L   1      A, B
``xnor2``       XNOR2xp5_ASAP7_75t_L  1      A, B
``sdff``        SDFHx1_ASAP7_75t_L    2      D, SI, SE; CLK on a leaf net
==============  ====================  =====  =========================================

Every instance is named ``spare_g<group>_<role>_<copy>``, the tie cell
``spare_g<group>_tielo`` and the tie net ``spare_g<group>_tie``, with a
three-digit group index. Every signal input of a spare gate, and the data,
scan-in and scan-enable pins of a spare flop, is on the group's tie net, so
the gates are static and draw leakage only. Outputs stay open. A spare
flop's clock pin joins the leaf net of the nearest flop of the 2.0 layout
(a lane's gated clock inside a lane, ``clk`` or ``ring_clk`` in the top
band), because the timing check counts a flop with a tied clock as an
unclocked register. Clock gates are not taken as neighbours, since their
clock pins sit on trunk nets. The leaf nets that clock the level port's backward
slice, which captures ``lvl_ready`` with the thinnest hold of the block,
take no spare flop, because a spare flop's load makes their clock later
(run 29). The spare flops are in no scan chain, so the
eight chains keep their 2.0 lengths and polarity. A fix that uses a spare
flop joins it to its chain in metal. Spares are placed fixed and marked
do-not-touch.

Placement (flow/spare_plan.py) works on the sites that the 2.0 fill holds,
less the site on each side of a cell with six or more signal pins (section
6.6). A site serves a cell only where every signal pin of the cell has a
point on an M2 track at which a via meets no M2 of another net within the
spacing and 90 nm of free track, and where the cell's own M2 (the scan
flop's) clears every M2 wire by the end-of-line keep-out of 36 nm. Group
anchors lie on a grid of 20.5 by 20.5 um over the standard-cell area, 16
columns by 8 rows, and an anchor on a macro or its halo moves to the
nearest free site. Each cell of a group, widest first, takes the serving
run nearest its anchor. A group is then added at the cell that lies
farthest beyond the aim of 28 um from a spare of some type, for up to 5
passes, and each pass places the added groups before the grid groups, so
that they take the few free runs where placement is densest. A cell for
which no run of a type lies within 30 um on the 2.0 fill aims at its
nearest run plus 2 um instead. Last, where a cell that the fill could serve within
30 um is still beyond it for a type, one of the nearest spares of that type
moves to the free run nearest the cell, or a spare of a wider type near the
cell gives up its run and takes the nearest free one, where neither type
then leaves a cell farther than before.

The new nets are routed on M2 to M4 (flow/spare_route.tcl) in a scratch
copy of the layout in which every routed 2.0 net is a special net, whose
shapes the router must keep. For each spare flop a scratch net joins its
clock pin to the clock pin of the flop beside it, and the wires are spliced
into the leaf net (flow/spare_splice.py). In the scratch copy the leaf
net's via on that pin shows as a short against the join, which the layout
does not have, and those markers are not counted. Any other marker names a
spare, or the spare of its net nearest the marker, whose neighbourhood
(2 rows and 20 sites each way) that cell type then gives up, and the next
round plans again, for up to 6 rounds. The router knows no corner spacing
of V1 cuts, which the DRC deck holds to 30 nm (rule V1.S.3), so a join
whose via stands diagonally within 30 nm of the leaf net's own via on the
joined pin also counts as a marker, and the next round joins that spare
flop at another flop's pin. The fill is then placed again and
the layout extracted and timed.

The new wires change the timing of the 2.0 logic in two ways. A spare
flop's load makes its leaf net's clock later. A tie net is static, so where
it runs beside a 2.0 wire its coupling loads that wire as a wire to ground
would: in run 31 one lane net gained 3.0 fF and its path 18.9 ps of delay,
with 173 ps of slack left. Register endpoints within 30 ps of the setup
limit moved by less than 2 ps. The spare flops also move the mean clock
arrival from which the port budgets count (section 8.2), so the input paths
move together, by +2.4 ps of setup at the slow corner in run 31.

The result is given in the following table (the stage of run 31).

==========================================  ===================================================
Item                                        Release 2.1
==========================================  ===================================================
groups                                      134: 128 on the grid (24 moved off macros),
                                            6 added for reach
cells added                                 2,278 (2,144 spares, 134 tie cells), 1.2% of
                                            185,311 placed cells
spare flops on leaf nets                    268 on 179 leaf nets
tie pins                                    4,824 inputs on 134 tie nets
routing rounds                              4: 16 markers and 36 V1 corners after the first,
                                            5 and 1 V1 corners after the next two
placed utilization                          0.735 with spares, 0.730 without; 0.626 by the
                                            synthesized-area measure of section 6.1
==========================================  ===================================================

The reach from every placed standard cell, taps included and fill not, to
the nearest spare of each type is measured between cell centres, by
Manhattan distance, and must be at most 30 um. It is given in the following
table with the least reach that the 2.0 fill allows for a cell of that
width.

=================  ============  ============  ================  =============================
Type               Farthest      Cells beyond  Least on the 2.0  Where
                   (um)          30 um         fill (um)
=================  ============  ============  ================  =============================
TIELOx1            21.4          0             11.0
INVx1              20.9          0             11.0
BUFx4              29.5          0             20.2
NAND2x1            21.4          0             14.3
NOR2x1             25.2          0             14.3
AOI21x1            28.7          0             21.5
OAI21x1            31.6          48            21.5              foot of lane 3's first channel
AOI22xp5           24.6          0             14.3
OAI22xp5           26.1          0             14.3
XOR2xp5            29.9          0             22.6
XNOR2xp5           24.7          0             22.6
SDFHx1             42.8          444           40.0              feet of lane 2's and 3's channels
=================  ============  ============  ================  =============================

The scan flop needs a free run of 25 sites, and the channels between the
lane SRAMs, full of the SRAM inputs' hold buffers, leave none within 30 um
of their feet: the least reach there is 40.0 um on the 2.0 fill, and 42.8
um with the pin-access rule. The OAI21 miss lies in the same channel of
lane 3, whose few free runs the groups around it take first, and no wider
spare near it could give up its run. Both targets stay open
(signoff/pending), after the four attempts of run 27.

6.12 Metal-only ECO of release 2.2
----------------------------------

Release 2.2 is made on the final database of release 2.1 in the metal and
via layers alone, so that it can be built on base layers made for release
2.1. The RTL, testbench and flow of release 2.1 stay as released, so that
make rebuilds that database. The RTL change is a patch of the ring registers
(eco/rtl.patch), which make applies to a copy. The patched RTL is also
synthesized for the testbench and the equivalence check, and that netlist is
not placed.

The gate-level change was derived from the patch by hand and is kept as a
change list (eco/changes.txt). It has three kinds of statement:

- ``use``, a spare taken into the logic, whose inputs leave the group's tie
  net,
- ``connect``, a pin that joins a net, where a net named ``eco_*`` is new,
- ``cut``, a pin of release 2.1 that leaves its net.

The ECO stage applies the list to the 2.1 final database, routes only the
touched nets, and writes its database, GDS and views into a folder of its
own, so that the 2.1 database stays as the start of the ``[frozen]``
comparison.

The change reads the decoded access of the 2.1 ring stage and builds the
nets given in the following table. The functions use the signal names of
the patched RTL, and the change list names the 2.1 net that carries each of
them. ``ring_reset`` is the synchronized ring reset, high while the ring
domain is in reset, and ``old_d`` is the 2.1 net that a cut D pin leaves.
The flops of release 2.1 have only an inverting output, so several of the
2.1 nets carry a complement, and the gates are chosen to take them as they
are.

============================  ======================  ===================================================================
Net                           Spare                   Function
============================  ======================  ===================================================================
``eco_write_access``          ``spare_g118_nor2_0``   ``access & access_write``
``eco_write_access_n``        ``spare_g118_nand2_0``  ``!(access & access_write)``
``eco_low_three``             ``spare_g102_nor2_0``   ``access_address[1:0] == 3``
``eco_middle_set``            ``spare_g102_nand2_0``  ``access_address[5:2] != 0``
``eco_register_offset``       ``spare_g102_nor2_1``   ``access_address[5:0] <= 2``
``eco_unused_address``        ``spare_g118_oai21_0``  ``access_address[7] | (access_address[6] & !eco_register_offset)``
``eco_address_refused_n``     ``spare_g118_nand2_1``  ``!(eco_write_access & eco_unused_address)``
``eco_error_hold_n``          ``spare_g118_inv_0``    ``!old_d``, the 2.1 next state of ``error``
``eco_error_next``            ``spare_g119_oai21_0``  ``old_d | (!ring_reset & !eco_address_refused_n)``, into ``error``
``eco_status_write``          ``spare_g118_nor2_1``   ``eco_write_access & status_address``
``eco_address_error_kept``    ``spare_g118_aoi21_0``  ``address_error & !(eco_status_write & access_data[3])``
``eco_address_error_kept_n``  ``spare_g119_inv_0``    ``!eco_address_error_kept``
``eco_address_error_next``    ``spare_g119_aoi21_0``  ``!ring_reset & (!eco_address_refused_n | eco_address_error_kept)``
``eco_address_error_n``       ``spare_g119_sdff_1``   ``!address_error``, the new register's output
``eco_address_error``         ``spare_g119_inv_1``    ``address_error``
``eco_answer_refused``        ``spare_g102_xnor2_0``  ``old_d ^ !eco_address_refused_n``, into ``tx_bytes[2][6]``
``eco_read_access_n``         ``spare_g102_nand2_1``  ``!(access & !access_write)``
``eco_status_read``           ``spare_g119_nor2_0``   ``!eco_read_access_n & status_address``
``eco_status_bit_n``          ``spare_g119_nand2_0``  ``!(eco_status_read & address_error)``
``eco_read_bit``              ``spare_g118_xnor2_0``  ``old_d ^ !eco_status_bit_n``, into ``tx_bytes[4][3]``
============================  ======================  ===================================================================

``eco_unused_address`` is therefore 1 for the addresses from 0x43 to 0xFF.
In the next state a set of ``address_error`` wins over a clear, as in the
patched RTL, although the two cannot meet.

The 2.1 next state of ``error`` knows no unused address, so its D pin is
cut and takes that next state or the new refusal, out of reset. The answer
is made by the answer logic of release 2.1. For a refused write
to an unused address, that logic builds the answer of an accepted write,
whose operation bit 1 (``tx_bytes[2][6]``) is 0. On a status read it gives
read data bit 3 (``tx_bytes[4][3]``) as 0. Each of these two D pins is
therefore cut from its 2.1 net and takes an exclusive-or of that net with
the new term. The exclusive-or sets the bit where the term is 1 and passes
the 2.1 value elsewhere, so no 2.1 gate changes. Both answer registers load
in every cycle in which ``access`` is 1, and both new terms are 0 in the
other cycles.

The change takes 19 spare gates and one spare flop from the three groups
nearest the status logic, as given in the following table. The places are
approximate, in um, and the status flops stand at about (43, 150).

==============  ============  =============================================  ===================
Group           Place         Gates used                                     Flop used
==============  ============  =============================================  ===================
``spare_g102``  (33, 135)     2 NOR2, 2 NAND2, XNOR2                         none
``spare_g118``  (33, 155)     INV, 2 NOR2, 2 NAND2, OAI21, AOI21, XNOR2      none
``spare_g119``  (53, 155)     2 INV, AOI21, OAI21, NOR2, NAND2               ``spare_g119_sdff_1``
==============  ============  =============================================  ===================

The new register must be clocked by ``ring_clk``. A spare flop on a ``clk``
leaf net would have to leave that net, which removes a ``clk`` sink and can
move the mean clock arrival from which the port budgets count (section
8.2). Only 3 of the 268 spare flops of release 2.1 are on ``ring_clk`` leaf
nets. ``spare_g119_sdff_1``, on ``clknet_leaf_16_ring_clk`` beside
``shadow[394]``, lies about 20 um from the status flops, and the two flops of
``spare_g120`` lie about 32 and 37 um away. The ECO takes the nearest and
accepts its longer wires, which the 10 ns clock allows, so no ``clk`` sink
is added or removed. The spare flop has no reset pin, so it takes the
synchronized ring reset in its data logic, as the other ring registers do.

The register joins scan chain 7 in metal between ``shadow[394]`` and
``shadow[392]``, which are on the same leaf net. Its scan input takes the
output of ``shadow[394]`` and its scan enable the scan-enable net of its
neighbours, and the scan input of ``shadow[392]`` is cut from
``shadow[394]`` and joined to ``eco_address_error``. Chain 7 grows from 639
to 640 flops. Every SDFHx1 inverts, so 640 flops alone would pass data
through uninverted. ``spare_g119_inv_1`` after the new flop keeps chain 7
inverted, as in release 2.1, and also gives the status read the true value
of ``address_error``. No constant 1 is needed, so no spare inverter serves
as a tie-high.

New wires use M2 to M5. M6 and M7 carry the clock trunks and the reserved
tracks of the encoder top, and M8 and M9 carry power, so those layers and
the vias that reach them keep the shapes of release 2.1. A touched 2.1 net
keeps its wires, and the ECO adds or cuts segments near the pins, because a
touched net that the router rerouted whole could lose its M6 or M7 wires.
The touched 2.1 nets are those that the change list cuts or joins, and the
tie nets of the three groups. A cut takes off the vias and wires on the cut
pin, and then every wire of M2 to M5 that is left without an end on a pin
or another wire. Where a cut parts a net, the piece without its driver is
joined again to the nearest pin of the rest. A net whose only wire served
the cut pin is routed again whole, which happens to the 2-pin nets into
``error``, ``tx_bytes[2][6]`` and ``tx_bytes[4][3]``. The tie nets run their
M2 over the inputs that leave them, so each of the three is routed again
whole on M2 to M5. None of these nets had a wire above M4. Every new pin connection keeps the corner
spacing of V1 cuts (rule V1.S.3, 30 nm), as the spare routing of section
6.11 does. No cell is added, removed, moved, resized or swapped, and the
fill stays.

The ``[frozen]`` table of the 2.2 sign-off configuration starts from the 2.1
final database and keeps the ports, pins, pin order, outline, clock tree and
base layers, with M6 to M9 and their vias kept as layers. Its goals are
given in the following table.

===================  =========================================================
Goal                 Limit
===================  =========================================================
``cells_added``      0
``cells_removed``    0
``cells_moved``      0
``cells_resized``    0
``nets_rerouted``    at most 100
``power_mw``         at most 225.3 mW at the workload, 1% over the 223.09 mW
                     of release 2.0
===================  =========================================================


7 Power grid
============

7.1 Structure
-------------

The grid is given in the following table. The M5 and M8 straps stand midway
between two reserved tracks, and their pitch is a whole number of periods of
the reserved tracks (0.256 um). A wire on a reserved track must keep 72 nm
from any M6 or M7 shape wider than the 32 nm track width, so every M5 to M8
stack has a single cut, whose pads are 54 nm across and keep 85 nm.

=====  ==========  ========  ==============  =========================================
Layer  Direction   Width     Pitch per net   Use
=====  ==========  ========  ==============  =========================================
M1     horizontal  rail      0.54 um         standard-cell rails
M2     horizontal  rail      0.54 um         rails over M1
M5     vertical    0.12 um   5.12 um         straps over the logic
M5     vertical    0.12 um   2.048 um        straps over each SRAM, on its M4 bars
M8     horizontal  0.16 um   1.024 um        straps over the whole core
M9     vertical    1.6 um    10.24 um        mesh and block supply pins
=====  ==========  ========  ==============  =========================================

Each SRAM has a grid of its own, because its straps are placed from the
instance. Its M5 straps stay 0.36 um inside the SRAM's side edges, clear of
the column where its signal pins leave, and are joined to its M4 supply bars
and by stacks to the M8 straps above. The M8 to M9 vias use a cut pitch of
0.114 um. Where an M8 strap ends at an SRAM's edge, the grid sets the stack
off the strap's centre line, and such a stack that comes within 72 nm of a
reserved track is removed (36 of them). No supply shape lies on a reserved M6
or M7 track or within the spacing that a wire on it needs, which the rules
check measures.

7.2 Static drop
---------------

The limit is 2% of the supply on each rail, 14 mV at the typical corner's
0.7 V where sign-off computes the drop. Sign-off adds the specification's
SRAM loads (4 mW per 256x128, 2.5 mW per 256x64, 2 mW per 64x64) to each
macro's Liberty power. In run 12 (release 1.0) that power was about 7.9, 5.5
and 7.9 mW per macro, so the SRAMs drew 140.1 mW of the 220.2 mW of the
workload. The gated pins of release 1.1 (section 4.4) can only lower these
loads. The 64x64 is the densest load, 11.3 mA on 8.36 by 28 um. For one of
them and one rail the grid gives about 1.1 mV along M8 from the M9 pins,
2.9 mV in the single-cut M5 to M8 stacks, 0.9 mV in the M4 to M5 vias and
about 2 mV from the logic around it, 6.9 mV in all.

The first grid fed the SRAM pins only through the cell rails at their edges
and dropped 7.95% on VDD and 7.59% on VSS (run 08). The grid of run 09, with
two-cut stacks and M8 straps every 2.56 um, dropped 1.46% on VDD and 1.41%
on VSS. The grid above drops 1.19% on VDD (8.3 mV) and 1.50% on VSS (10.5 mV)
in run 12. Its worst VSS point lies in the logic of lane 1's column pass
rather than at an SRAM.

Release 2.0 keeps the grid's structure on its larger die, and its limits
raise the SRAM loads to 1.6 GHz, rounded up: 4.6 mW per 256x128, 2.9 mW per
256x64 and 2.3 mW per 64x64. In run 25 the grid drops 1.00% on VDD (6.97 mV,
at lane 0's inverse transpose SRAM) and 0.92% on VSS (6.42 mV, at lane 3's),
with 120.1 mW of the 223.1 mW of the workload in the SRAMs. These figures
rest on the typical-only SRAM views and are estimates.


8 Timing
========

8.1 Stages
----------

At the 709 ps of releases 1.0 to 1.2, a stage at the slow corner (SS,
0.63 V, 100 C) had about 505 ps for logic and wire, and a stage that ends at
an SRAM input or a clock-gate enable about 450 ps, derived as follows. The
same items at the 625 ps of release 2.0, with about 35 ps of OCV, leave
about 426 and 380 ps (section 1.7).

====================================================  ========  ===========
Item                                                  Flop end  SRAM end
====================================================  ========  ===========
period                                                709       709
uncertainty                                           -21       -21
clock to output of a scan flop                        -97       -97
setup (flop, or SRAM 50 ps with 10% derate)           -36       -55
OCV, 5% late on about 600 ps of launch and data,      -40       -40
5% early on about 200 ps of capture clock
local skew between neighboring flops                  -10       -10
early SRAM clock for hold (at most)                             -30
logic and wire                                        505       456
====================================================  ========  ===========

The SRAM end is budgeted at 450 ps in releases 1.0 to 1.2 and 380 ps in
release 2.0. The enable of a register clock gate (section 3.5) is held to the
same budget because the gate sits ahead of the leaf buffers, so its clock
arrives earlier than the flops' by about one leaf stage. Every unit registers
its outputs, and the dispatcher-to-lane and lane-to-collector links have a
register slice at each end.

An SRAM port gate (section 4.4) is clocked one tree level, about 40 ps, ahead
of its SRAM pin, and its latch needs the enable about 65 ps before that edge.
Its enable therefore has about 50 ps less than the SRAM input beside it, and
was budgeted at 400 ps in releases 1.0 to 1.2. A port whose enable did not fit
would give its gate an enable computed a cycle earlier that covers every
enabled cycle of the port. None needed one in releases 1.0 to 1.2. The slack
of the port enables into their SRAM pins on the layout of run 12, with
extracted parasitics at the slow corner, is given in the following table.
Every enable keeps about 40 ps or more at its gate, and the first layout of
release 1.1 met setup after the ECO stage.

==============================  ==================
Enable                          Slack, run 12 (ps)
==============================  ==================
inverse-transpose read          90 to 161
prediction-hold write           185 to 224
prediction-hold read            260 to 303
forward-transpose write         320 to 358
line SRAM chip enable           189 to 211
==============================  ==================

8.2 Ports
---------

Port delays count from the mean clock arrival at the registers. They keep
their values in picoseconds from release 1.2, so at 625 ps the block keeps
84 ps less of each port cycle. What is left inside the block for each port
is given in the following table.

====================================  =========  ==============================================
Ports                                 Outside    Inside
====================================  =========  ==============================================
``in_``, ``nbr_req_`` inputs          284 ps     284 ps to a flop, after setup
``rec_ready``                         284 ps     284 ps to the enables of the forward slice
``nbr_rsp_ready``                     320 ps     248 ps to the enables of the forward slice
``lvl_ready``                         390 ps     178 ps to a clock-gate enable and two flops
``in_ready``, ``nbr_req_ready``       284 ps     320 ps from clock to the pin
``rec_`` outputs                      284 ps     320 ps from clock to the pin
``nbr_rsp_`` outputs                  320 ps     284 ps from clock to the pin
``lvl_`` outputs                      390 ps     214 ps from clock to the pin
``ring_in_``, ``ring_out_``           5 ns       4.98 ns of 10 ns
====================================  =========  ==============================================

Every output port of ``clk`` leaves one flop through its port buffer, and
the flop of a valid or ready output clears on ``rst_n`` at its own reset pin
(section 5.2).
Every input port of ``clk`` drives flops of the forward slice at its pins.
A ready input is the load enable of that slice, which ``lvl_ready``, with
the shortest budget, reaches through one clock gate (section 1.2). In
release 1.2 an output was the backward slice's mux, whose select drives the
whole data bus, and ``lvl_`` had 298 ps for it. The ring ports keep that
arrangement within their 5 ns.

8.3 Constraints
---------------

The constraints are constraints/func.sdc and constraints/shift.sdc. Every
input, the clocks included, is driven by a BUFx4_ASAP7_75t_R, and every output
drives 4 fF. Cells and nets are derated by 5% early and late, and the SRAMs by
10%, because their views are typical only. The exceptions and their reasons
are given in the following table.

=====================================  =====  ======================================  ========================================
Paths                                  Mode   Constraint                              Reason
=====================================  =====  ======================================  ========================================
``clk`` to ``ring_clk`` and back       both   max delay 625 ps without clock          every crossing passes a two-flop
                                              latency, hold not checked               synchronizer or is held data, and the
                                                                                      bound keeps the held list settled
                                                                                      within one cycle of its synchronized
                                                                                      request
``rst_n``                              func   max delay 625 ps, hold not checked      asserted asynchronously and released
                                                                                      through the reset synchronizer, and
                                                                                      gates the valid and ready outputs
                                                                                      (section 5.2)
``ring_rst_n``                         func   max delay 10 ns, hold not checked       the same, in the ring domain
``rst_n``, ``ring_rst_n``              shift  max delay 10 ns, hold not checked       the same, at the shift period
``scan_in[6:0]``, ``scan_out[6:0]``    func   312 ps, half a ``clk`` period           the chains shift only in shift mode,
                                                                                      but no port is left unconstrained
``scan_in[7]``, ``scan_out[7]``        func   5 ns on ``ring_clk``                    the same
every port                             shift  2 ns on its own clock                   the tester's budget at 10 ns
``scan_en``                            func   case 0                                  functional data at every scan mux
``scan_en``                            shift  case 1                                  scan data at every scan mux
=====================================  =====  ======================================  ========================================

8.4 Cells and clocks
--------------------

SLVT cells are at most 25% of the logic cells. The layouts of releases 1.0
and 1.1 use none. The repair of the release 1.2 ECO gives the SLVT flavour to
the cells of late paths (section 6.10), and the SLVT check holds them to the
same limit.

The release 1.2 layout of runs 19 and 20 holds 2,123 SLVT cells, 1.32% of
its 161,263 logic cells (98,565 RVT, 60,575 LVT). The release 2.0 layout of
run 25 holds 3,771 SLVT cells, 2.12% of its 177,898 cells (115,197 RVT,
58,930 LVT), given by the swaps of section 6.9.

Every figure that rests on the typical-only SRAM views is an estimate. The
SRAM clock pins are clocked from buffers of their own (section 6.8) and count
in the 60 ps skew like every other sink, a gated pin through its gate, so any
early clock for their 50 ps hold must stay within it. The new flops of release
1.2 are connected to existing leaf nets, at most 4 to a leaf, and count in
the skew like every other sink.

On the release 1.2 layout of run 20 the spread of ``clk`` without the
derates is 50.1 ps over 34,469 sinks, against 49.9 ps for release 1.1 in
run 16. The SRAM clock pins arrive from 305.9 to 356.0 ps at the slow
corner, and are the earliest and the latest sinks.

On the release 2.0 layout of run 25 the spread is 44.5 ps over 41,814
sinks, 31 of them SRAM clock pins, with an insertion delay of 295.9 to
340.4 ps (mean 317.3 ps) at the slow corner. The SRAM clock pins arrive from
308.2 to 340.4 ps, and the latest sink is the read clock of lane 1's
inverse transpose. The skew of 60 ps is 9.6% of the 625 ps period.


9 Scan
======

Scan uses mux-scan flops, swapped in after the floorplan and stitched by
location after global placement. Every register but the four of the reset
synchronizers is swapped and stitched into 8 chains, on ``scan_in[7:0]`` and
``scan_out[7:0]``. The chains of run 12, 34,900 flops in all, are given in
the following table. Run 04 had 31,464 flops in chains of
about 4,400 before the inverse range rule.

=======  ============  ==========
Chains   Clock         Flops
=======  ============  ==========
0 to 5   ``clk``       4,896 each
6        ``clk``       4,890
7        ``ring_clk``  634
=======  ============  ==========

No chain crosses domains, so no lock-up latch is needed. Each chain is a
serpentine over a horizontal band of the core and starts and ends on the west
edge. No chain ends on the first stage of a synchronizer, and the SRAMs are
not scanned. In the RTL, ``scan_out`` is tied to 0 and ``scan_in`` is unread,
and the flow connects them. The scan flop SDFH has only an inverting output,
so each flop inverts the data that it shifts, and a chain's output is its
input inverted once for every flop in it. Every chain above has an even
length and passes data through uninverted.

The ECO of release 1.2 stitches its 175 new flops into the chains of their
own clocks, two at a time, each pair before the nearest flop of the start, so
that the scan ports and the number of chains are unchanged and every chain
keeps its polarity. The 170 new flops of ``clk`` join the chains of ``clk``
(0 to 6). The 5 flops of the shadow offset, on ``ring_clk``, join chain 7.
Their odd count would invert that chain, so one scan-path inverter follows
the last of them and chain 7 still passes data through uninverted.

Release 2.0 is stitched anew by the flow. Its 42,415 scan flops form the
chains given in the following table (run 25). The four flops of the reset
synchronizers and the five valid and ready flops at the ``clk`` output pins
(section 5.2) have no scan twin and stay off the chains. Chain 7 holds an
odd number of flops and no scan-path inverter, so it passes data through
inverted, and the scan check shifts it with that polarity.

=======  ============  ======  ==========
Chains   Clock         Flops   Polarity
=======  ============  ======  ==========
0 to 6   ``clk``       5,968   uninverted
7        ``ring_clk``  639     inverted
=======  ============  ======  ==========

The chains of the release 1.2 layout, as built in runs 19 and 20 (the same
final DEF), are given in the following table.

=======  ============  ======
Chain    Clock         Flops
=======  ============  ======
0        ``clk``       4,896
1        ``clk``       4,942
2        ``clk``       5,004
3        ``clk``       4,902
4        ``clk``       4,896
5        ``clk``       4,896
6        ``clk``       4,900
7        ``ring_clk``  639
=======  ============  ======

Release 2.1 keeps the chains of release 2.0, because its spare flops are on
no chain (section 6.11). Release 2.2 splices its one new register into
chain 7 in metal, between ``shadow[394]`` and ``shadow[392]``, with a spare
inverter after it (section 6.12). Its chains are given in the following
table. Chain 7 holds 640 inverting flops and one scan-path inverter, so it
still passes data through inverted, as the 639 flops of releases 2.0 and 2.1
do.

=======  ============  ======  ==========
Chains   Clock         Flops   Polarity
=======  ============  ======  ==========
0 to 6   ``clk``       5,968   uninverted
7        ``ring_clk``  640     inverted
=======  ============  ======  ==========


10 Verification
===============

10.1 Reference and bench
------------------------

The reference model in model/ computes every level and reconstructed pixel of
section 2 and the neighbor line. It was written ahead of the RTL, and the test
inputs that it generates are kept in tests/cases/ with their generator named.
Its unit tests (model/test_model.py, 48 tests) cover the tables, the
known-answer blocks, the 18-bit rule, the inverse range rule
(``InverseRangeTest``), the widths, the port words and the neighbor line.

The top-level testbench is self-checking, written from this specification and
*Organetto-TQ interface* by an engineer other than the RTL's author. It prints
``BENCH PASS`` as its last line when every check holds. Its runs are selected
by ``+test=NAME`` and are given in the following table.

==============  ======================================================================
Run             Content
==============  ======================================================================
workload        sustained random blocks with every ready high, prints
                ``FIGURE samples_per_cycle`` in steady state (8.000)
stall_rec       random low periods on ``rec_ready``
stall_lvl       random low periods on ``lvl_ready``
stall_nbr       random low periods on ``nbr_rsp_ready``, then ``rec_`` checked
                while ``nbr_rsp_ready`` is held low, then 40 rounds of
                ``nbr_rsp_ready`` low for 42 to 48 cycles with a read offered in
                every cycle (6 reads outstanding at the peak)
reset_clk       ``rst_n`` alone for 50 ns, four times in mid-traffic and in a sweep
                over one commit crossing, with an access in the first cycle that
                each port is ready, prints ``FIGURE reset_to_ready_cycles``
                (2,118) and ``FIGURE commit_crossing_ns`` (1,510)
reset_ring      the same with ``ring_rst_n`` alone, and a reset at each byte
                position of a ring frame
reset_both      the same as reset_ring with both resets together
commit          default list under full traffic, 41 commits with the next block
                placed at every lane and row offset from the commit frame, the
                hold sweep and the idle commits given below, a commit with
                ``lvl_ready`` held low, writes during a pending commit, a zero
                entry
extremes        extreme blocks with flat, all-1, all-255, default and mixed lists,
                and basis blocks with weights of 150 to 255 (12 blocks fall back
                to their DC level)
line            line writes and reads of every context, reads against writes
random          random traffic, back-pressure on every output and commits
known           the 174 blocks of the 15 case files of tests/cases/, each with its
                list written over the ring and committed, every reconstructed
                and level row compared exactly (340 blocks played, since the
                three range files are played four times, padded to an odd
                length, to pass every lane, and 219 fall back to their DC level)
==============  ======================================================================

Every run checks that no ready or valid output of a domain is high at any
edge while that domain is in reset, and checks the reset-to-ready times of
*Organetto-TQ interface*, section 7.4. Every line read carries a running
number as its context, so the order of the responses is checked. Both resets
fall 0.1 ns into the run, so they act on the power-up state, and the three
reset runs start from random register values. Every run without
back-pressure prints
``FIGURE latency_cycles``, the worst block's latency as defined in section
3.6, which must not exceed 120, and measures 102 on release 2.0 (97 on
release 1.2).

The reset sweep covers 153 ring cycles, the 1,510 ns of one commit crossing
from the acceptance of the commit write to the end of pending and two
cycles more, with 77 reset starts of 50 ns each for each reset kind (run
37). A reset starts in each of the first
16 and the last 24 ring cycles, where the handshake crosses, and at a random
point of every third cycle between, inside the table build. Each start also
takes a random phase within its ring cycle. Three blocks follow each reset
and are checked like every other block, and after a clk reset the bench
checks a line column of 0 in every context.

The hold sweep of the commit run raises the hold request at every offset
from -12 to +12 cycles from the dispatcher's acceptance of row 7 of a block,
four times at each offset so that the block falls on every lane (100
commits). A commit write takes effect at the ring edge at which the ring stage takes
its byte 4 from the input slices (*Organetto-TQ interface*, section 5.1),
which in this sweep, with ``ring_out_ready`` high, is the edge after byte
4 is accepted, and the hold request rises
at the second clk edge after the first clk edge that follows that ring edge.
From the acceptance of the commit frame's byte 0, the bench plans three
blocks back to back whose last row 7 is accepted at ``in_`` one cycle before
the chosen dispatcher cycle, and checks that cycle at the port from offset -7
up. From offset -8 down the hold comes before the last block, which waits out
the rebuild in the input slices and must use the new list. Every other block
of the sweep must use the old list.

Four idle commits follow, each made while no block is in flight, with one
block offered during the hold. From the rise of the hold request, the 3
settle cycles and the grant register take 4 cycles, the build 2,114, the fall
of the hold request one more, and the held block 7 more until its row 7 is
accepted at ``in_``.
That acceptance must come exactly 2,126 cycles after the hold request rises.

In the coverage check of the sign-off command, all runs together cover 98.9%
of the RTL's lines and 98.7% of its branches. In its mutant check, the runs
catch all 30 general mutants and 19 of the 20 control mutants (95.0%). The
survivor changes no value at the ports, for the reason given in the
following table.

==========================================  ================================================
Survivor                                    Reason
==========================================  ================================================
lane clock-gate enable stuck at 1           The lane is clocked in every cycle, which costs
                                            power only (section 3.5). The sign-off command's
                                            bench may only watch the ports, and its proof
                                            that would set the mutant aside does not finish
                                            on this design. The lane clock check of section
                                            10.2 fails on this change.
==========================================  ================================================

For release 1.2 the patches in eco/ change the testbench as well. The
unchanged testbench of release 1.1 passes all twelve of its runs on the
patched RTL, where R stays 0, which shows that R = 0 keeps the function. The
patched testbench adds the cases of the rounding offset, among them the
largest slice-0 sum (QP 60 to 63, R = 31, a flat list and a DC magnitude of
65,472 of both signs), checked against the model.

The patched testbench keeps the twelve runs and their plusargs. Each commit
is one version that holds the list and R together, every block is computed
against each version that may serve it, and a block that matches none, or
a version that goes back in issue order, is an error. Its new cases are
the access to 0x42 (each bit alone, bits 7:5 dropped, 0 accepted, the
addresses next to it unchanged), refusal while a commit is pending and
while the acknowledge is high, R changed alone and with the list at the
commit hold, the hold sweep at 8 and 7 cycles before row 7 with R alone,
all 32 values of R under random back-pressure, the largest DC sum, R = 31
with saturation and the range rule, blocks on the rounding boundaries, and
resets of either domain in traffic, in a table build and around a write.
The twelve runs took 2,206,932 cycles, against 1,900,583 for the release
1.1 testbench on the same RTL.

In run 20 the sign-off command's coverage check found 97.8% of the patched
RTL's lines and 96.4% of its branches covered, and its mutant check caught
30 of 30 general and 19 of 20 control mutants; the survivor is the lane
clock-gate enable of the table above. Of the 18 branches that the coverage
output of run 21 lists as not covered, 12 lie in the offset function of the
package, 4 in its position-class function and 2 in the commit crossing (a
request withdrawn during the hold, and the state machine's default). The
runs use every R; why the offset function counts as not reached was not
examined.

On the RTL of release 2.0 (run 24) the coverage check found 98.1% of the
lines and 96.7% of the branches covered, and the mutant check caught 29 of
30 general and 19 of 20 control mutants. The control survivor is the lane
clock-gate enable of the table above. The general survivor inverts bit 20
of the reduced sum where the dequantizer's third stage selects between the
sum and the reduced sum (section 3.2). No input reaches it. The model
(model/derive_widths.py, the 18-bit level rule at the largest level of every
QP, weight, class, sign and R) needs the reduced level only at QP 51 and
above, where the fourth stage shifts down by at most 2 and reads bits 15 to
0 of the selected value, and bit 20 is read only at a shift of 7 or more,
at QP 23 and below. The mutant therefore changes no output, although the
sign-off command's proof does not decide it within its time, and no test
can catch it.

For release 2.2 the patches in eco/ change the testbench again, and it
keeps the twelve runs and their plusargs. Its model of the status register
holds ``address_error``, and every status read checks bit 3 against it and
bits 7:4 at 0. The commit run expects operation 6 for its writes to 0x43,
0x62 and 0xC2, writes every address from 0x43 to 0xFF once and reads the
list, the offset and the status back, sets and clears each status bit
alone, and shows that a list write refused for two causes at once (a
pending commit and data 0), reads of unused addresses, and frames for other
nodes or with other operations leave bit 3 at 0. The reset runs set bit 3
before each reset in traffic, and after a ring reset send an unused-address
write as the first frame accepted once ``ring_in_ready`` rises. The twelve
runs take 20.7 s of simulation. The unchanged testbench of release 1.2
fails on release 2.2 in its commit run alone, because it expects operation
4 from those three writes and never clears bit 3 (run 34). On the RTL of
release 2.2 the coverage check found 98.1% of the lines and 96.7% of the
branches (526 of 544) covered, and the mutant check caught 29 of 30 general
and 19 of 20 control mutants, with the survivors of release 2.0 (run 34).

A survey of 85 mutants of the lines that differ from release 1.1 (logic and
comparison operators inverted, the low bit of constants flipped,
assignments held at 0 or all ones, conditions inverted) was run on the
patched testbench while it was written. One did not build and 77 were
caught. The eight survivors are given in the following table.

==============================================  =====  =======================================
Survivor                                        Count  Reason
==============================================  =====  =======================================
a zero written as '0                            2      the same logic
padding bit of the multiplier table word        2      read by nothing
low bit of the R = 0 offset at QP / 6 of 8, 10  2      no DC sum of at most 65,472 lies on the
                                                       downward rounding boundary there
condition of ``table_write_held`` inverted      1      in the lane's table write path; it
                                                       passes every run and seed, no port
                                                       stimulus was found that tells it apart,
                                                       and no proof was run
==============================================  =====  =======================================

The patched testbench has these known weaknesses:

- The refusal of a write during the shadow reload after a ring reset cannot
  be reached at the ports: with a reset of at least 50 ns the reload comes
  before the first frame can deliver its byte 4. The bench checks instead
  that the first write after the reset is accepted and kept.
- The acknowledge window is probed only on an idle commit. Under traffic it
  is not probed.
- In the commit sweep of ``reset_ring`` and ``reset_both`` the blocks after
  a reset may use the old or the new version, as in release 1.1; only a
  mixed version is an error there. The reset in a table build is the strict
  case.
- A low bit of the offset at high QP is checked only by random blocks,
  because the rounding boundaries are reached with R = 15 and 30 only up to
  QP / 6 of 5 and 4.

10.2 Other checks
-----------------

The sign-off configuration of release 2.2 is signoff/organetto_tq_2p2.toml,
that of release 2.1 signoff/organetto_tq_2p1.toml, and that of release 2.0
signoff/organetto_tq_1p6ghz.toml. All three include the locked limits of
the grade, signoff/organetto_tq_1p6ghz.limits.toml. The 2.1 configuration
adds the ``[frozen]`` table and goals of section 1.8, and the 2.2
configuration those of section 6.12, with the patched RTL and testbench
(designs/organetto_tq_2p2.json) and the patched RTL synthesized again as
its netlist. Each covers the bench on RTL
and netlists, coverage, mutants, equivalence, crossings, timing in both
modes at the slow and fast corners, electrical limits, placement, routing,
the power grid, static drop, DRC and LVS. Releases 1.0 and 1.1 were signed
off with signoff/organetto_tq.toml, which includes the locked
signoff/organetto_tq.limits.toml, and release 1.2 with
signoff/organetto_tq_eco.toml (section 6.10). Those configurations stay in
the commits of their releases.

The project's own scripts in scripts/ cover the rest, as given in the
following table. The design is one flat level, so no flat timing across a
hierarchy is needed.

=================  ==========================================================================
Check              Definition
=================  ==========================================================================
skew               spread of clock arrival over every sink of ``clk``, SRAM clock pins
                   included, at the slow corner with extracted parasitics and without
                   the OCV derates, at most 60 ps, with the insertion delay and the
                   spread with derates reported beside it
SLVT share         SLVT cells over the logic cells, at most 25%, with taps, fill and
                   decap not counted
padding            every cell with six or more signal pins has at least one free site
                   (54 nm) on each side, where fill and decap count as free, taps and
                   macros as neighbors, and a row end as free
reserved tracks    no wire, via pad or supply shape on a reserved M6 or M7 track
                   (section 6.6), over the whole die, and no shape beside one closer
                   than the spacing table asks of a minimum-width wire on the track
                   (72 nm from a shape wider than 32 nm)
clock trunks       wire of a trunk net below M6 only within 1 um of a pin that the net
                   connects, with the longest such stub reported
signal layers      every net with pins routed, and no wire or via outside M2 to M7
scan shift         256 bits shifted through each of the 8 chains of the final netlist
                   in shift mode, each coming out after the chain's length, inverted
                   once for every flop and every inverter on the chain. Every
                   chain's length and inversion must equal the committed table
                   tests/cases/scan_chains.txt, and a copy without the polarity
                   inverter of chain 7 must fail it.
four-state         a short four-state simulation in which no valid or ready output is
                   unknown after reset. It reads the netlist of the 2.2 layout.
floorplan          utilization, aspect, pin sides, macro orientation and keep-outs,
                   routing layers and scan chains of the 2.2 layout, with the
                   unused spare flops left out of the chain count, a spare flop
                   whose scan input has left its tie net counted as a chained
                   scan flop, and the placed utilization with and without spares
                   reported. Its self-test takes the prefix off one unused spare
                   flop, which must fail.
spares             the count of each type in each group, the reach from every
                   placed cell to an unused spare of each type (at most 30 um,
                   Manhattan, between centres), every unused spare input on its
                   group's tie net and every unused output open, every used spare
                   connected and every statement of the change list found, every
                   spare flop clocked by a leaf net, no unused spare on a chain,
                   every spare fixed and in its 2.1 place, and the pins and wires
                   of every 2.1 net that the change list does not name unchanged.
                   A reach miss stands only under a row of signoff/pending that
                   gives its type's farthest distance and count beyond 30 um, no
                   better than the layout's. A type with no unused spare, a miss
                   that no row names, a figure worse than its row and a row of a
                   type that meets the reach fail. Its self-test passes the 2.1
                   layout against itself, and fails it as 2.2, a copy with a wire
                   moved on an unlisted net, and a copy with an unused spare's
                   output joined to its tie net. It fails the 2.2 layout under
                   copies of the open items with a distance and a count better
                   than the layout's, without a row, with a row of a met type
                   and with a row that cannot be read, and with a change list
                   that takes every NAND2x1.
equivalence        the netlist of the 2.2 layout proved equal to the patched RTL. The
                   copy that the proof reads names the spare flop of the change
                   list after the RTL register that it holds, by which the proof
                   pairs them.
masks              the 2.1 and 2.2 GDS compared layer by layer, where only V1 to V4
                   and M2 to M5 may differ. Its self-test adds a box on M3, which
                   passes, and one on M7, which must fail.
2.2 testbench      the patched testbench on the patched RTL (12 runs pass), on a
                   copy in which bit 3 follows every refusal (some run must fail),
                   and the 1.2 testbench, unchanged, on the ECO netlist, whose
                   failing runs must be those of tests/cases/bench_1_2_failures.txt
lane clock         the workload and commit runs of the testbench with a monitor on each
                   lane's multiplier table, whose clock pin carries the lane clock
                   without a port gate: no edge once a lane has been idle for 2 cycles,
                   and an edge within 3 cycles of an idle lane's row 0 (section 3.5)
SRAM gates         the workload and commit runs of the unchanged testbench with a monitor
                   at each of the 31 SRAM clock pins. It fails on any cycle in which a
                   port is enabled and its gate is closed, when it does not find exactly
                   19 gated and 12 ungated pins (section 4.4), or when the bench fails.
                   Its self-test forces the latch of lane 1's prediction-hold write gate
                   low and must see that pin alone fail.
lane bench         one lane alone with a model of the collector serving four lanes: every
                   block gives 8 reconstructed and 8 level rows in order, zero residuals
                   give zero levels, and the cycles per block in steady state stay at
                   most 32.00 with rows always taken and 33.0 with the collector model,
                   and the lane latency at most 116 cycles. With the level buffer cut
                   to 6 pairs in a copy of the RTL it read 40.00 and failed.
=================  ==========================================================================

The equivalence job starts both sides from both resets applied together,
holds ``scan_en`` at 0 and leaves ``scan_out`` out of the comparison,
because the chains exist only in the netlist. Registers may be matched
freely rather than one to one. An x in the reference netlist made from the
RTL may take any value, because the RTL reads past the end of some arrays and
the reference gives x there. Glitches on clocks and resets are not looked
for, because the block has two clocks. The job has a budget of 1,800 s on 4
threads, and the final netlist of run 12 was proved in about 1.6 minutes.


11 References
=============

- ITU-T H.264, Advanced video coding for generic audiovisual services.
  Clause 7.4.2.1.1, sequence parameter set data semantics (flat scaling
  list). Clause 8.5.7, inverse scanning process for 8x8 transform
  coefficients and scaling lists (frame zig-zag scan). Clause 8.5.9,
  derivation process for scaling functions. Clause 8.5.13, scaling and
  transformation process for residual 8x8 blocks. Clause 8.5.14, picture
  construction process prior to deblocking filter process.
- clash-protocols, module Protocols.Df, functions ``registerFwd`` and
  ``registerBwd``.
