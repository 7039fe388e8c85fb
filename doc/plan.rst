.. ============================================================================
.. plan.rst    Organetto-TQ specification
.. ============================================================================

=========================================
Organetto-TQ specification
=========================================

Organetto-TQ is the luma 8x8 transform, quantization and reconstruction block
of an H.264 High 4:2:2 Intra encoder for 10-bit video. It is written in
SystemVerilog for ASAP7, runs at 1.41 GHz (709 ps) and is implemented as one
flat level named ``organetto_tq`` of about 85,000 cells and 19 SRAMs. The ports,
registers and ordering rules are given in doc/interface.rst, and the notes for
the encoder top in doc/integration.rst.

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
level rows at ``lvl_``, each in issue order and independently of the other.
Row 7 of every lower block of a macroblock is also written into a neighbor-line
store, which the predictor reads at ``nbr_req_`` and ``nbr_rsp_``. The intra
luma 8x8 scaling list arrives over the chip's register ring on ``ring_clk``
and is turned into per-lane multiplier tables by a table builder.

::

    in_ --> slices --> dispatcher --+--> lane 0 --+--> collector --> slices --> rec_
                                    +--> lane 1 --+        |     --> slices --> lvl_
                                    +--> lane 2 --+        |
                                    +--> lane 3 --+        v
                                         ^           line store <--> nbr_req_, nbr_rsp_
                                         |
    ring_in_ --> ring stage --> shadow list --commit--> table builder
    ring_out_ <-- ring stage

1.2 Units
---------

The units and their storage are listed in the following table.

===============  ==========================================================  =================================
Unit             Function                                                    Storage
===============  ==========================================================  =================================
port slices      forward and backward register slice on every link           flops
dispatcher       deals blocks round-robin, holds input during a commit       flops
lane             residual, forward transform, quantizer, dequantizer,        3 x 64x64 1R1W, 1 x 256x64 1P,
                 inverse transform, reconstruction and clip                  row and block buffers in flops
collector        returns rows in issue order, hands row 7 to the line store  flops
line store       line columns, read-merge-write of 12-pixel words, reads     3 x 256x128 1P
ring stage       frame decode, pass-through, answers, status                 flops
scaling list     shadow list, commit crossing, table builder                 flops
wrappers         SRAMs, clock gates, synchronizers, reset synchronizers      macros and cells
===============  ==========================================================  =================================

The link slices are the forward and backward register slices of clash-protocols,
module Protocols.Df (``registerFwd`` and ``registerBwd``). The forward slice
registers valid and data, and the backward slice registers ready with a skid
register. Every link has both, placed under its pins.

1.3 Size and throughput
-----------------------

The size parameter is ``LANES``, planned 4 and accepted from 2 to 4. A lane
takes one block of 64 samples per 32 cycles, so each lane carries 2 samples
per cycle and four lanes carry 8 samples per cycle. That is the full rate of
``in_``, one row per cycle, or 8 x 1.41 GHz = 11.28 Gsample/s.

Luma of 8K (7680 x 4320) at 120 frames per second is 3.98 Gsample/s, and the
camera's two-pass constant-size encode runs every picture twice, which gives
7.96 Gsample/s. Four lanes leave 29% of their rate in reserve. Two lanes
(5.64 Gsample/s) and three lanes (8.46 Gsample/s) are accepted sizes, but only
four carry the two-pass 8K 120p load with that reserve.


2 Arithmetic
============

Every step below is bit exact. The reference model (model/tq_model.py) and
the RTL must agree on every level and every reconstructed pixel.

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

With the scaling-list weight w(v, u) of the position (1 to 255), the steps are
as follows.

.. code-block:: text

    MF  = (Q8[m][class] * 16 + (w >> 1)) / w       rounded division, 19 bits unsigned
    f   = (1 << qbits) / 3                          intra rounding offset
    mag = (abs(c) * MF + f) >> qbits
    L0  = sign(c) * mag, saturated to -32768 .. 32767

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
(L = L0 - sign(L0)) and d is computed again from it. One step always suffices,
which the reference model checks over every QP, weight, position and
coefficient in range. The reduced level is the one sent at ``lvl_`` and the
one reconstructed. Otherwise L = L0.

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
that range wraps in two's complement. The standard forbids streams that leave
this range, and the reference model wraps in the same way, so the RTL and the
model agree on any input.

2.7 Reconstruction
------------------

The residual is res = (m + 32) >> 6, and the reconstructed pixel is
rec = Clip1(pred + res), clipped to 0 to 1023, as in ITU-T H.264, clause
8.5.14, picture construction process prior to deblocking filter process.

2.8 Widths
----------

Each width follows from the input limit of 1023 on the residual. The
derivation runs as follows.

1. Without the shifts, each output k of F8 is a fixed combination of the
   inputs. The sum of the absolute values of its coefficients is its gain
   g(k), which is 8, 7.75, 6, 7.75, 8, 7.75, 6, 7.75 for k = 0 to 7.
2. Each ``>>`` rounds toward minus infinity, so it moves a result by less than
   one unit per shifted term. The row pass bound is therefore
   1023 g(k) plus at most 2, which gives 8,184 at k = 0 and 4. The row pass
   output fits 15 bits signed and is stored in 16.
3. The column pass of a row pass output of at most 8,184 gives at most
   8 x 8,184 = 65,472 at (0, 0), (0, 4), (4, 0) and (4, 4), and less elsewhere
   (bound 1023 g(v) g(u) plus the rounding terms). The column output fits
   17 bits signed and is carried in 18, the width of the dequantizer.
4. The product of the magnitude of c and MF is at most
   65,472 x 335,552 < 2^35, and adding f (below 2^26) keeps it within 35 bits
   before the shift.
5. The magnitude of L x LS is at most 32,768 x 14,790 < 2^29, and the left
   shift of up to 4 at QP 60 to 63 takes it to 33 bits before the 18-bit
   rule.
6. The inverse intermediates are 18 bits signed by the rule of section 2.6.

The bounds used in the RTL are summarized in the following table. The exact
extreme values per output come from the reference model's bound run, which
evaluates each step over every input in range, and are recorded with it.

======================  ==================  ==========================
Value                   Derived bound       Width in the RTL
======================  ==================  ==========================
residual r              1,023               11 bits signed
row pass t              8,184               16 bits signed
column pass c           65,472 plus         18 bits signed
                        rounding terms
multiplier MF           335,552             19 bits unsigned
list weight w           255                 8 bits unsigned
level L                 32,767              16 bits signed, saturated
scale LS                14,790              14 bits unsigned
dequantized d           131,071             18 bits signed, by rule
inverse e, f, g, h      131,071             18 bits signed, wrapped
======================  ==================  ==========================


3 Lane schedule and latency
===========================

3.1 Rates
---------

A lane receives a block's eight rows in eight consecutive cycles and works at a
quarter of the link rate. The forward row pass works on four values per cycle
(one row per 2 cycles), the rate of one 64-bit transpose word. The column
side works on two coefficients per cycle, the rate of one multiplier table
word. The 32 beats of a block leave the front in the order b = (u / 2) x 8 + v,
so beat b carries positions (v, u) and (v, u + 1) with u even, and level rows u
and u + 1 are complete after the beats of columns u and u + 1. The inverse row
pass takes one row per 2 cycles, fills a block buffer in flops, and the
vertical pass emits one reconstructed row per 2 cycles from it.

The lane's pipeline never stalls in the middle of a block. Every segment starts
a block only when space is reserved for it downstream, so back-pressure at an
output stops new blocks at the lane's input and never stops a block in flight.

3.2 Latency
-----------

Latency is counted from the cycle in which a block's row 7 is accepted at
``in_`` to the cycle in which its row 7 is presented at ``rec_``, and must not
exceed 120 cycles without back-pressure. The budget is split as follows. The
3 cycles before the lane are the input slices and the dispatcher's register,
and the 5 cycles after it are the collector's register, the registered hop to
the output slices and the output slices.

==========================================================  ======  ============
Segment                                                     Cycles  Running total
==========================================================  ======  ============
``in_`` to the lane's input slice                           3       3
lane, from row 7 at its input slice to row 7 at its         108     111
output slice (at most)
lane output to ``rec_``                                     5       116
spare for wire stages that placement asks for               4       120
==========================================================  ======  ============

Within the lane, the planned steps are as follows. The count of each step as
built is measured in the RTL simulation, and the figure that binds is the
bench's measured latency (section 10).

==========================================================  ======  ============
Step                                                        Cycles  Running total
==========================================================  ======  ============
lane input register                                         1       1
forward row pass of row 7 (rows drain one per 2 cycles)     14      15
forward transpose write and read                            2       17
column pass, 8 columns at 2 coefficients per cycle          34      51
quantizer (table word, multiply with offset, shift,         6       57
saturate)
dequantizer (scale, multiply, shift, 18-bit rule)           4       61
inverse transpose write and read                            2       63
inverse row pass, one row per 2 cycles                      18      81
vertical pass from the block buffer, one row per 2 cycles   18      99
reconstruction, clip, output buffer                         3       102
==========================================================  ======  ============

The 6 cycles between 102 and the lane's 108 are kept for pipeline stages that
the stage budget of section 8 asks for.


4 Memories and buffers
======================

4.1 SRAMs
---------

The 19 SRAMs are the kit's macros behind wrappers named by function, as listed
in the following table. Every SRAM output is registered next to the macro, so
a read issued at edge t gives data after edge t + 1. No wrapper reads and
writes one address of a 64x64 in the same cycle.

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
192 of its 256 words.

========  ================
Bits      Field
========  ================
18:0      MF(v, u)
26:19     w(v, u)
45:27     MF(v, u + 1)
53:46     w(v, u + 1)
63:54     zero
========  ================

The prediction hold word at address tag x 16 + v x 2 + h holds prediction
pixels 4h to 4h + 3 of row v of the block held in slot tag, with pixel 4h + i
in bits 10i + 9 to 10i and bits 63 to 40 zero. A lane holds up to 4 blocks
(tags 0 to 3), allocated in turn when a block's row 0 is accepted and freed
once its reconstruction has read them.

The forward transpose word holds t[v][4h] to t[v][4h + 3], with value i in
bits 16i + 15 to 16i. The column pass reads columns 4h to 4h + 3 from the
eight words of one h.

The inverse transpose word at address slot x 16 + v x 2 + h holds the low
16 bits of d[v][4h] to d[v][4h + 3], written with the bit mask of the two
coefficients of one beat. Bits 17 and 16 of every coefficient are kept in
flops beside it. Two block slots give the back of the lane room for one block
being written while the previous one is read.

The neighbor-line word at address a holds line pixels 12a to 12a + 11, with
pixel 12a + i in bits 10i + 9 to 10i and bits 127 to 120 zero. The bank is
a[9:8], and addresses 683 to 1023 read as zero without an SRAM access. The 683
words hold 8,196 pixels, which covers the 8,192 of the widest line.

4.3 Flop buffers
----------------

The buffers held in flops and their sizes are given in the following table.
Input and output buffers cover the quarter-rate lane against the full-rate
links, and the level buffer covers the collector's issue order.

=======================  ======================  ==================================
Buffer                   Size                    Reason
=======================  ======================  ==================================
lane input rows          4 rows of 160 bits      8 rows arrive in 8 cycles and
                                                 drain one per 2 cycles
lane reconstructed rows  4 rows                  collector takes one lane at a time
lane level rows          6 rows                  level rows finish in pairs
inverse block buffer     64 x 18 bits            vertical pass after the row pass
inverse transpose top    2 slots x 64 x 2 bits   upper bits of the 18-bit values
line write queue         rows of lower blocks    writes never wait on reads
read response slots      one per read            reads never wait on the response
                         outstanding
=======================  ======================  ==================================

The depth of the line write queue and the number of read response slots are
set in the line store's RTL and are recorded here with the first synthesis.


5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has two clocks, asynchronous to each other, as given in the
following table.

============  ========  ============================================
Clock         Period    Logic
============  ========  ============================================
``clk``       709 ps    links, lanes, collector, line store, builder
``ring_clk``  10 ns     ring stage, shadow list, status
============  ========  ============================================

Uncertainty is 21 ps for setup and 8 ps for hold in every mode. Main-clock
skew is at most 60 ps, measured over every sink of ``clk``, SRAM clock pins
included. Each lane has one clock gate, enabled while a block is in flight in
the lane or a table is written, with ``scan_en`` on its test enable.

The clocks meet at the following crossings, and nowhere else.

=====================  ==============  ======================================
Signal                 Direction       Scheme
=====================  ==============  ======================================
commit request         ring to clk     two-flop synchronizer
commit acknowledge     clk to ring     two-flop synchronizer
tables ready           clk to ring     two-flop synchronizer
shadow list, 64 x 8    ring to clk     held data, copied on the synchronized
                                       request
``rst_n``              outside to clk  reset synchronizer
``ring_rst_n``         outside to      reset synchronizer
                       ring_clk
=====================  ==============  ======================================

5.2 Resets
----------

Each domain has an active-low reset that is asserted asynchronously and
released through a reset synchronizer. All other flops take the synchronized
reset synchronously, and data registers whose valid bits cover them have no
reset. While a domain is in reset, every ready and valid output of it is low,
so no port accepts or offers a transfer.

The minimum length of each reset is 50 ns, for ``rst_n`` and ``ring_rst_n``
alike, with both clocks running. That is five ``ring_clk`` periods, used as
follows: one for the phase of the assertion against the clock, one for the
synchronous clear of the ring flops, two to flush the acknowledge and
tables-ready synchronizers so that the ring side sees current values at
release, and one in hand. The same 50 ns is 70 ``clk`` periods, far more than
the clk side needs, and covers the ring side's view of a clk reset through the
tables-ready synchronizer.

What each reset does, alone and together, is specified in doc/interface.rst,
section 7. In short, a clk reset returns the lane tables to the flat list and
cancels a pending commit, and a ring reset returns the shadow list to flat and
leaves the lane tables as committed.

5.3 Reset to ready
------------------

After ``rst_n`` is released, the table builder fills every lane's table from
the flat list (w = 16), and ``in_ready`` stays low until the last word is
written. The time from the release to the first cycle with ``in_ready`` high is
the synchronizer's 2 cycles, the 192 table writes and the builder's pipeline,
about 200 ``clk`` cycles as planned. The exact figure comes from the bench's
resets run and is recorded here with it. The other clk ports (``rec_``,
``lvl_``, ``nbr_req_``, ``nbr_rsp_``) are ready 3 cycles after the release.
The ring ports are ready 3 ``ring_clk`` cycles after ``ring_rst_n`` is
released.

5.4 Scaling-list commit
-----------------------

Ring writes load a 64-entry shadow list in the ring domain. A write to the
commit register starts one crossing to the clk domain, with a four-phase
request and acknowledge. On the synchronized request the clk side copies the
whole shadow into its own registers, asks the dispatcher to hold, waits until
every lane has finished the table reads of its blocks in flight, writes the 192
table words to every lane at once, and only then raises the acknowledge. The
ring side clears pending once the acknowledge has been seen and the request
dropped. The shadow is not written while the request or the synchronized
acknowledge is high, so the clk side reads held data.

Blocks accepted before the hold use the old list, and every later block the
new one. No block uses a mix. The hold lasts for the drain of the blocks in
flight and the 192 writes. Its length is measured in the bench's commit run.

5.5 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both
clocks run at 10 ns. In ``func``, ``scan_en`` is 0.


6 Floorplan
===========

6.1 Outline
-----------

The outline is a rectangle of aspect 2:1 at 63% utilization, with utilization
taken as the area of standard cells and macros over the core area. For a cell
area A, the core area is (A + 9,831 um2) / 0.63, its width is the square root
of twice that, and its height half the width.

The first estimate of A is 14,000 um2, most of it 22,000 to 28,000 scan flops
at about 0.365 um2 each. It gives a core of 37,828 um2, 275.1 um by 137.5 um.
The measured area of the first synthesis replaces this estimate, and the
outline is recomputed from it by the same rule.

6.2 Macros
----------

The macros, their sizes and their pins are given in the following table. Every
signal and supply pin of these macros lies on M4 along the west edge in
orientation N, and the macros block M1 to M4 only, so M5 to M7 route over them.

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
     west edge: clk, ring_clk, rst_n, ring_rst_n, ring_in_, ring_out_, scan_

The link slices sit directly under their pins on the north edge. The collector
reaches the level and reconstructed-row slices through a registered hop. Each
lane is a column, with its four SRAMs flush with the south edge and its logic
above them, kept in a soft region so that it stays between its part of the
dispatcher and collector buses and its SRAMs. The three line SRAMs are flush
with the south and east edges. Every macro is in orientation N or FN, so its
pins face the logic that uses them.

6.4 Pin channels
----------------

A channel in front of each macro's pin edge is kept free of cells. Wires leave
the pins on M4, climb in the channel, and run north on M3, M5 and M7 in the
channel and on M5 and M7 over the macro. The free vertical tracks per um are
27.8 on M3, 20.8 on M5 and 11.7 on M7 (three quarters of 15.6, because every
fourth M7 track is reserved). The channel is made wide enough that half of
those tracks carry every signal pin, and at least 2 um wide for the pin vias.

=================  ===========  ===================================  =========
Macro              Signal pins  Tracks over the macro, at half        Channel
=================  ===========  ===================================  =========
fakeregfile_64x64  208          136                                  2.4 um
fakeram_256x64     139          272                                  2.0 um
fakeram_256x128    267          272                                  2.0 um
=================  ===========  ===================================  =========

The 19 macros take 217.4 um of the south edge and their channels 42.8 um, so
the row needs 260.2 um of the 275.1 um of the estimated core. Each lane column
is about 54.7 um wide, and the line store's column about 56.2 um.

6.5 Pins
--------

The link pins sit on the north edge in the order rows in, reconstructed rows,
read port, levels, from west to east, on M5 and M7. The clocks, resets, ring
links and scan ports sit on the west edge on M4 and M6. No pin sits on a
reserved M6 or M7 track. The order within each group is given in
doc/integration.rst, section 4.

6.6 Technology rules
--------------------

The rules are generated at build time by script from the installed kit, and
only tighten it.

- Clock nets above the leaf buffers route on M6 and M7 only.
- Every cell with six or more signal pins gets one placement site of padding on
  each side.
- Every fourth M6 and M7 track is reserved for the encoder top's frame-store
  buses, which cross the block.

Signals route on M2 to M7, and M8 and M9 carry power only. The padding thins
the placement in the butterfly logic, which the soft regions of the lanes
allow for.


7 Power grid
============

7.1 Structure
-------------

The grid has the following layers.

=====  ==========  ===========  ==============  =========================================
Layer  Direction   Width        Pitch per net   Use
=====  ==========  ===========  ==============  =========================================
M1     horizontal  rail         every row       standard-cell rails
M2     horizontal  rail         every row       rails over M1
M5     vertical    0.24 um      12 um           straps over the logic
M5     vertical    0.5 um       2 per macro     straps over each macro, on its M4 pins
M8     horizontal  1.6 um       12 um           mesh
M9     vertical    1.6 um       24 um           mesh and block supply pins
=====  ==========  ===========  ==============  =========================================

M5 connects to M8 through via stacks on M6 and M7 that stand between the
reserved tracks. No power shape lies on a reserved M6 or M7 track. Each supply
is fed over its M9 pins.

7.2 Static drop
---------------

The limit is 2% of the supply on each rail, 12.6 mV at 0.63 V. The SRAM loads
are 4 mW per 256x128, 2.5 mW per 256x64 and 2 mW per 64x64, 46 mW in all. The
estimate uses the layer resistances of the kit's RC set (M5 19.3 ohm/um and M8
10 ohm/um at minimum width) and 12 cuts per via level in each M5 to M8 stack.

=========================  =======  ========  =========  ==========
Load                       Current  M5 strap  M5 to M8   Local drop
                                              stacks
=========================  =======  ========  =========  ==========
fakeram_256x128, 4 mW      6.35 mA  0.63 mV   1.07 mV    1.70 mV
fakeram_256x64, 2.5 mW     3.97 mA  0.79 mV   1.33 mV    2.12 mV
fakeregfile_64x64, 2 mW    3.17 mA  0.95 mV   1.60 mV    2.54 mV
=========================  =======  ========  =========  ==========

The M8 straps over the three line SRAMs add 0.87 mV, so the worst macro point
drops about 3.4 mV. Logic power spread over the logic area drops about
0.069 mV per mW on the rails, M5, the stacks and M8, so the grid stays within
2% for up to about 130 mW of logic power. The logic's power comes from the
workload run's activity in the first power analysis and is recorded here with
the drop that sign-off measures. If it is higher, the M5 pitch over the logic
is halved.


8 Timing budget
===============

8.1 Stages
----------

A stage at the slow corner (SS, 0.63 V, 100 C) has about 505 ps for logic and
wire, and a stage that ends at an SRAM input or a clock-gate enable about
450 ps, derived as follows.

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

The SRAM end is budgeted at 450 ps. A clock-gate enable is held to the same
450 ps because the gate sits ahead of the leaf buffers, so its clock arrives
earlier than the flops' by about one leaf stage.

The quantizer multiply therefore takes three stages, with the rounding offset
folded into its compressor tree, then one stage of shift and one of
saturation. The dequantizer multiply takes two stages. Every unit registers
its outputs. The dispatcher-to-lane and lane-to-collector buses cross up to
200 um and get a register at each end.

8.2 Ports
---------

Port delays count from the mean clock arrival at the registers. What is left
inside the block for each port is given in the following table.

============================  =========  =========================================
Ports                         Outside    Inside
============================  =========  =========================================
``in_``, ``nbr_req_`` inputs  284 ps     368 ps to a flop or one mux, after setup
``rec_ready``                 284 ps     368 ps
``nbr_rsp_ready``             320 ps     332 ps
``lvl_ready``                 390 ps     262 ps
``in_ready``, ``rec_`` out    284 ps     404 ps from clock to the pin
``nbr_req_ready``             284 ps     404 ps from clock to the pin
``nbr_rsp_`` outputs          320 ps     368 ps
``lvl_`` outputs              390 ps     298 ps
``ring_in_``, ``ring_out_``   5 ns       4.98 ns of 10 ns
============================  =========  =========================================

Every output port is driven by a flop or one gate from flops, and every input
port drives one flop or one mux, which is why both slices of a link sit under
its pins.

8.3 Cells and clocks
--------------------

SLVT cells are at most 25% of all cells. The SRAM views are typical only, so
they are timed with a 10% derate, and every figure that rests on them is an
estimate. An early clock branch to the SRAM clock pins, if used for their
50 ps hold, stays within the 60 ps skew.


9 Scan
======

Scan uses mux-scan flops, swapped in after the floorplan and stitched by
location after global placement. There are 8 chains, on ``scan_in[7:0]`` and
``scan_out[7:0]``. Chains 0 to 6 hold the ``clk`` flops and chain 7 the
``ring_clk`` flops, so no chain crosses domains and no lock-up latch is needed.
The reset synchronizers and the first stage of every synchronizer stay off the
chains, and the SRAMs are not scanned. In the RTL, ``scan_out`` is tied to 0
and ``scan_in`` is unread, and the flow connects them.

The scan flop of the kit has an inverting output, so a chain may invert data
between stages. The scan shift simulation accounts for that. The chain lengths
come from the scan insertion run and are recorded here with it. With about
24,000 ``clk`` flops in seven chains, a clk chain is about 3,400 flops long.


10 Verification
===============

10.1 Reference and bench
------------------------

The reference model in model/ computes every level and reconstructed pixel of
section 2 and the neighbor line. It is written ahead of the RTL, and the test
inputs that it generates are kept in tests/cases/ with their generator named.

The top-level testbench is self-checking, written from this specification and
doc/interface.rst by an engineer other than the RTL's author, and runs in
Verilator and in the simulator. It prints ``BENCH PASS`` as its last line
when every check holds. Its runs are given in the following table.

====================  ======================================================================
Run                   Content
====================  ======================================================================
+test=workload        sustained random blocks with every ready high, measures
                      ``FIGURE samples_per_cycle`` in steady state (at least 8.0) and
                      ``FIGURE latency_cycles``
+test=backpressure    random low periods on ``rec_ready``, ``lvl_ready``,
                      ``nbr_rsp_ready`` and ``ring_out_ready``, each alone and together,
                      with ``rec_`` checked while ``nbr_rsp_ready`` is held low
+test=resets          each reset alone and both together, at 50 ns, in mid-traffic and in
                      each cycle of a commit, from a random start state, with an access in
                      the first cycle that each port is ready
+test=commit          commits under full traffic with ``lvl_ready`` held low, writes during
                      a pending commit, each block checked against exactly one list
+test=extremes        flat 1023 over 0 and 0 over 1023 at QP 0 and 30, list entry 1 at
                      QP 0, level saturation, the 18-bit rule case of section 2.5
+test=ring            frame pass-through, answers, every register, list order, refused
                      writes, status bits, a ring reset in mid-frame
+test=known           the fixed cases of the design review, including the standard's
                      inverse order case, and line reads against line writes
====================  ======================================================================

Every run without back-pressure prints ``FIGURE latency_cycles``, the worst
block's latency as defined in section 3.2, which must not exceed 120.

10.2 Other checks
-----------------

The sign-off configuration is signoff/organetto_tq.toml, which includes the
locked signoff/organetto_tq.limits.toml. It covers the bench on RTL and
netlists, coverage, mutants, equivalence, crossings, timing in both modes at
the slow and fast corners, electrical limits, placement, routing, the power
grid, static drop, DRC and LVS.

The project's own scripts cover the rest: a scan shift simulation through
every chain, a short four-state simulation in which no control output is
unknown after reset, and the floorplan targets (utilization, aspect, pin sides,
macro orientation and keep-outs, routing layers), clock skew over every sink,
the SLVT share, the three technology rules and the scan chains. The design is
one flat level, so no flat timing across a hierarchy is needed.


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
