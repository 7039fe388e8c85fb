.. ============================================================================
.. interface.rst    Organetto-TQ ports, registers and ordering rules
.. ============================================================================

=========================================
Organetto-TQ interface
=========================================

This document gives what is seen at the ports and registers of
``organetto_tq``, with the outcome wherever two requests can meet on one
address or resource. The arithmetic behind the levels and pixels is given in
*Organetto-TQ specification*, section 2.


1 Ports
=======

The module has one parameter, ``LANES`` (default 4, accepted 2 to 4), which
changes no port. Its ports are listed in the following table.

==================  ====  =====  ==========  ==================================================
Port                Dir   Width  Clock       Function
==================  ====  =====  ==========  ==================================================
``clk``             in    1                  main clock, 625 ps
``rst_n``           in    1      async       reset of the clk domain, active low
``ring_clk``        in    1                  ring clock, 10 ns, asynchronous to ``clk``
``ring_rst_n``      in    1      async       reset of the ring domain, active low
``in_valid``        in    1      clk         source and prediction row offered
``in_ready``        out   1      clk         row accepted
``in_data``         in    176    clk         row, section 3.1
``rec_valid``       out   1      clk         reconstructed row offered
``rec_ready``       in    1      clk         reconstructed row accepted
``rec_data``        out   88     clk         row, section 3.2
``lvl_valid``       out   1      clk         level row offered
``lvl_ready``       in    1      clk         level row accepted
``lvl_data``        out   136    clk         level row, section 3.3
``nbr_req_valid``   in    1      clk         line read offered
``nbr_req_ready``   out   1      clk         line read accepted
``nbr_req_addr``    in    10     clk         line word address
``nbr_req_ctx``     in    5      clk         context returned with the response
``nbr_rsp_valid``   out   1      clk         line word offered
``nbr_rsp_ready``   in    1      clk         line word accepted
``nbr_rsp_data``    out   120    clk         12 line pixels
``nbr_rsp_ctx``     out   5      clk         context of the read
``ring_in_valid``   in    1      ring_clk    ring byte offered
``ring_in_ready``   out   1      ring_clk    ring byte accepted
``ring_in_data``    in    8      ring_clk    ring byte
``ring_out_valid``  out   1      ring_clk    ring byte offered
``ring_out_ready``  in    1      ring_clk    ring byte accepted
``ring_out_data``   out   8      ring_clk    ring byte
``scan_en``         in    1      both        1 in shift mode, 0 in functional mode
``scan_in``         in    8      both        chain inputs, section 10
``scan_out``        out   8      both        chain outputs, section 10
==================  ====  =====  ==========  ==================================================


2 Handshake
===========

Every link uses valid and ready. A transfer takes place at a rising clock edge
at which both are high. Once valid is high, it stays high and the data stays
unchanged until the transfer. Ready may rise and fall at any time, and valid
never waits for ready. Each link has a forward and a backward register slice
under its pins. On every link of ``clk`` the forward slice sits at the pins,
so every data output is a flop of that slice, and every valid and ready
output is a flop that ``rst_n`` clears on its reset pin. The ring links have their forward slice
at the input pins and their backward slice at the output pins. No output of
the block depends combinationally on a data or handshake input. Data carries
meaning only while its valid is high. While valid is low, a data output can
change in any cycle, and a data input is sampled but not used.

While a domain is in reset, every valid and ready output of that domain is
low. Those of ``clk`` are cleared by ``rst_n`` itself and fall as soon as it
falls, whatever state the reset synchronizer is in. Those of ``ring_clk`` are
gated by the synchronized ``ring_rst_n``, which also falls as soon as
``ring_rst_n`` falls. ``in_ready`` is a flop that first rises in the cycle
after tables-ready rises, so it stays low until the lane tables are filled
after a clk reset. The cycle in which each port is first ready is given in
section 7.4.


3 Row links
===========

3.1 Rows in
-----------

Pixel i of a row sits in the i-th field from bit 0 of its group. The fields of
``in_data`` are as follows.

=========  ===================================================================
Bits       Field
=========  ===================================================================
79:0       source pixels 0 to 7, 10 bits unsigned each
159:80     prediction pixels 0 to 7, 10 bits unsigned each
164:160    context, 0 to 31
170:165    QP, 0 to 63
173:171    row within the block
174        first, the first block of the context's macroblock row
175        lower, a lower block of its macroblock
=========  ===================================================================

A block is eight rows, sent as rows 0 to 7 in order. Context, QP, first and
lower are taken from row 0 and ignored in rows 1 to 7. The row field is not
checked. The block counts rows itself and closes a block after eight, so the
source must never send a partial block. Blocks of different contexts may be
interleaved at block boundaries in any order.

3.2 Reconstructed rows
----------------------

The fields of ``rec_data`` are as follows.

=========  ===================================================================
Bits       Field
=========  ===================================================================
79:0       reconstructed pixels 0 to 7, 10 bits unsigned each
84:80      context of the block
87:85      row, 0 to 7
=========  ===================================================================

Reconstructed rows leave in issue order, rows 0 to 7 of each block, blocks in
the order their rows entered.

3.3 Level rows
--------------

The fields of ``lvl_data`` are as follows.

=========  ===================================================================
Bits       Field
=========  ===================================================================
127:0      eight levels, 16 bits two's complement each
132:128    context of the block
135:133    level row k, 0 to 7
=========  ===================================================================

Level row k carries column k of the coefficient block. Field i holds the level
at vertical frequency i and horizontal frequency k, that is position (i, k).
Each block sends level rows 0 to 7 in order, blocks in issue order. The levels
are the ones after saturation, the 18-bit rule and the inverse range rule
(*Organetto-TQ specification*, sections 2.5 and 2.9), so they are the levels
that were reconstructed. A block that the inverse range rule sends as its DC
level alone has every field 0 except field 0 of level row 0.

``rec_`` and ``lvl_`` are coupled through the lanes. Either can run ahead of
the other by up to the blocks that the lanes hold, and a low ready at one
stops the other once the lanes are full (section 9), so the top must take
each output without waiting for a transfer at the other. The level rows of a
block leave a lane only after its range verdict, and they have no latency
bound.


4 Neighbor line
===============

4.1 Addressing
--------------

The line holds up to 8,192 pixels of the bottom row of the last macroblock row.
Word address a covers line pixels 12a to 12a + 11, with pixel 12a + i in bits
10i + 9 to 10i of ``nbr_rsp_data``. Addresses 0 to 682 are stored in three
banks of 256 words (bank a[9:8]). Addresses 683 to 1023 read as zero.

4.2 Writes
----------

Each context keeps a line column, in units of 8 pixels (0 to 1023). Row 7 of a
lower block is written at line pixels 8 col to 8 col + 7 of its context's
column col, which then advances by one and wraps from 1023 to 0. A block whose
first bit is set sets its context's column to 0 before any write of its own,
so the rules combine as given in the following table.

=====  =====  ===================================================
First  Lower  Effect of the block's row 7
=====  =====  ===================================================
0      0      none
0      1      written at the column, column advances by one
1      0      column set to 0, nothing written
1      1      written at column 0, column left at 1
=====  =====  ===================================================

A write covers one word, or two words when its 8 pixels straddle a word
boundary. It is handed to the line store when the row enters the backward slice
of ``rec_``, and its last SRAM write follows 5 cycles later for one word and
6 cycles later for two. Writes take effect in issue order, and two writes that
share a word both land with all their pixels. Every write sets bits 127 to 120
of its word to 0, and a write to word 682 sets pixels 8,192 to 8,195 to 0.

A clk reset sets every column to 0. The line store's SRAMs are not reset, so a
word that has not been written since power-up reads undefined pixels, and a
clk reset leaves written words as they are.

4.3 Reads
---------

The line store has 4 response slots. A read is accepted while fewer than 4
reads hold a slot, a read holding one from its acceptance until it passes into
the response output slice. An accepted read therefore never waits on
``nbr_rsp_ready`` to enter the line store, and line writes never wait on
reads. At the ports, at most 6 reads are outstanding, counted from the
``nbr_req_`` transfer to the ``nbr_rsp_`` transfer, which are the 4 slots and
the two stages of the response slices. With ``nbr_rsp_ready`` low for 40 cycles and a
read offered in every cycle, exactly 6 are outstanding. With
``nbr_rsp_ready`` high and no line write, the port accepts 4 reads in every
6 cycles. Addresses 683 to 1023 return 0 without an SRAM access, in order
with the other reads, and take a slot like them.

Responses leave in request order, each with the context of its request. A read
accepted at edge t has ``nbr_rsp_valid`` high after edge t + 5, and with
``nbr_rsp_ready`` high its response is taken at edge t + 6. Line writes,
and the column reset of a block with first 1 and lower 0, go first, so a
read waits while one is queued or in progress (one cycle for a column reset
alone), and its response is later by that wait.

A read accepted at or after the edge of the ``rec_`` transfer of a lower
block's row 7 returns that row's pixels. For a read accepted before that edge
the order is free, and the word returns either wholly without or wholly with
that write, never with part of it.


5 Register ring
===============

5.1 Frames
----------

The ring carries frames of 5 bytes, in the following order.

=====  ============================================
Byte   Content
=====  ============================================
0      destination node
1      source node
2      operation in bits 7:5, context in bits 4:0
3      register address
4      data
=====  ============================================

The node number of this block is 8'h54. The operations are given in the
following table. The others are reserved.

====  ===============================
Op    Meaning
====  ===============================
0     write request
1     read request
4     write acknowledge
5     read response
6     write refused
====  ===============================

A frame with destination 8'h54 and operation 0 or 1 is answered in place. The
block sends a frame of the same length, in the same place in the byte stream,
with byte 0 set to the request's source, byte 1 to 8'h54, operation 4, 5 or 6,
the same context and address, and byte 4 set to the read data, or to the
request's byte 4 as received for operations 4 and 6. Every other frame,
including answers and reserved operations addressed to 8'h54, passes
unchanged, byte for byte. The context of a frame is only returned in its
answer, because the tables are shared by all 32 contexts.

The ring stage stores each frame whole and then forwards it. Byte 0 of a frame
leaves 3 ``ring_clk`` cycles after the frame's last byte is accepted, 7 cycles
after its first byte was accepted when the bytes come at full rate. The stage
sustains one byte per cycle in and out while ``ring_out_ready`` is high, and
never waits on the clk domain. A request is carried out at the ring edge at
which the ring stage takes the frame's byte 4 from its input slices, and a
write takes effect there. That is the edge after byte 4 is accepted at the
pins, unless the stage still holds the frame before it, when byte 4 waits in
the input slices until that frame's last byte has left the stage's buffer.
The answer carries the outcome at that edge.

5.2 Registers
-------------

The registers are listed in the following table.

=============  ===========  ======  ==============================================
Address        Name         Reset   Access
=============  ===========  ======  ==============================================
0x00 to 0x3F   list n       16      read and write, entry n of the list
0x40           commit       0       write of any data starts a commit, reads 0
0x41           status       0       read, and a write clears error where bit 1
                                    is 1 and address_error where bit 3 is 1
0x42           rounding     0       read and write, R in bits 4:0 (section 5.4)
0x43 to 0xFF   none         0       reads 0, writes refused (operation 6)
=============  ===========  ======  ==============================================

Releases 1.0 to 2.1 acknowledge a write to 0x43 to 0xFF (operation 4) and
ignore it.

The status register has the following bits.

=====  =============  ============================================================
Bit    Name           Meaning
=====  =============  ============================================================
0      pending        a commit has been accepted and its acknowledge has not yet
                      been seen
1      error          sticky, a write was refused, or a clk reset cancelled a
                      pending commit
2      tables_ready   the clk domain is out of reset and its tables are filled
                      (synchronized copy)
3      address_error  sticky, a write to an address from 0x43 to 0xFF was
                      refused
7:4    none           read as 0
=====  =============  ============================================================

Pending is the commit request itself. It is set when a commit is accepted, and
cleared when the acknowledge is seen or when tables_ready falls while pending
is set.

A write to ``status`` is never refused. It clears error when its bit 1 is 1
and address_error when its bit 3 is 1, so each bit can be cleared alone or
both together, and its other bits are ignored. If a set and a clear of error
meet in one cycle, the set wins. A set and a clear of address_error cannot
meet, because both are made by a write and a frame carries one access.

A list, rounding or commit write is refused (operation 6) and sets error in
any of these cases, each judged at the edge at which the write would take
effect (section 5.1):

- pending is 1,
- the synchronized acknowledge is still high, which lasts at most 3
  ``ring_clk`` cycles after pending clears,
- tables_ready is 0,
- a ring reset has ended and the shadow is not yet reloaded with 16
  (section 7.1),
- a list write has data 0.

A rounding write with data 0 is legal. A refusal in these cases sets error
alone and leaves address_error as it is.

A write to an address from 0x43 to 0xFF is refused in every state and sets
both error and address_error. The cases above name only list, rounding and
commit writes, so such a write during a pending commit is refused for its
address alone, with the same outcome. A read of these addresses is answered
with operation 5 and data 0 and sets no bit.

A refused write changes no register other than these status bits, and starts
no commit. The bits are set at the edge at which an accepted write would
take effect (section 5.1).

A read of list n returns the shadow, which is the list that the next commit
applies, not the list in the lane tables. A read of ``rounding`` returns the
shadow offset in the same way.

5.3 List order
--------------

Register n holds entry n of the intra luma 8x8 scaling list in the frame
zig-zag scan, the order in which the list is carried in a parameter set
(ITU-T H.264, clause 8.5.7, inverse scanning process for 8x8 transform
coefficients and scaling lists). Entry n is the weight of raster index ZZ[n],
position (ZZ[n] / 8, ZZ[n] mod 8). The following table gives ZZ[n], with n =
8 x row + column of the table.

===  ===  ===  ===  ===  ===  ===  ===  ===
n    +0   +1   +2   +3   +4   +5   +6   +7
===  ===  ===  ===  ===  ===  ===  ===  ===
0    0    1    8    16   9    2    3    10
8    17   24   32   25   18   11   4    5
16   12   19   26   33   40   48   41   34
24   27   20   13   6    7    14   21   28
32   35   42   49   56   57   50   43   36
40   29   22   15   23   30   37   44   51
48   58   59   52   45   38   31   39   46
56   53   60   61   54   47   55   62   63
===  ===  ===  ===  ===  ===  ===  ===  ===

5.4 Rounding offset
-------------------

Register ``rounding`` holds the rounding value R in bits 4:0. Bits 7:5 are
ignored on a write and read as 0. R sets the quantizer's rounding offset
(*Organetto-TQ specification*, section 2.4), as given in the following table.

=======  ================================================================
R        Offset
=======  ================================================================
0        the standard intra offset of releases 1.0 and 1.1
1 to 31  R/32 of a quantization step, so 16 rounds to nearest
=======  ================================================================

``rounding`` behaves as a list entry. A write goes to the shadow offset in
the ring domain and is refused in the cases of section 5.2. A commit hands
the shadow offset to the clk domain with the list, in the same crossing
(section 6). Every block uses the offset that
was committed with its own list. After a clk reset the lane tables are built
with R = 0, whatever the shadow offset holds, and the shadow offset keeps its
value, so a later commit applies it.

With R = 0 the block is bit for bit release 1.1. Release 1.1 behaves as R = 0
throughout, and treats 0x42 as an unused address.


6 Commit
========

A write to the commit register that is not refused sets pending and hands the
whole shadow list and the shadow offset to the clk domain in one crossing.
The clk domain copies both, holds ``in_`` at a block boundary, waits until
every block already accepted has read its table words, builds the 192 table
words from the copy, hands the offset to the lanes with them, and lets input
resume. Pending clears once the acknowledge has been seen. At the 625 ps
``clk`` period the top-level bench measures 1,510 ns from the commit write
to the end of the crossing (run 35), of which ``in_`` is stopped for the
drain and 2,114 ``clk`` cycles of table building. A commit waits for the source to
finish a block that it has begun, and its drain waits while ``rec_ready`` or
``lvl_ready`` is held low.

The hold is taken inside the block, at the end of the block that the
dispatcher is passing to a lane. The two input slices can then already hold
rows 0 and 1 of the next block. At the port, ``in_ready`` therefore falls
after at most two rows of the next block have been accepted, and the rest of
that block is accepted once the tables are built. That block uses the new
list.

Every block uses exactly one list and the offset committed with it. The
blocks before the hold use the old list and offset, and every block from the
one held at the port the new ones, so the blocks using the old list come
first in issue order. The hold delays no block
in flight. It stops ``in_`` only, and ``rec_``, ``lvl_`` and the line read
port carry on.


7 Resets
========

7.1 Each reset
--------------

Each reset must be held low for at least 50 ns with both clocks running, which
is 5 ``ring_clk`` and 80 ``clk`` periods. The logic needs one rising edge of
the synchronized reset in its own clock, and the rest of the 50 ns covers every
synchronizer and handshake. What each reset does outside a commit is given in
the following table.

=====================  ===========================================  ===========================================
State                  ``rst_n`` alone                              ``ring_rst_n`` alone
=====================  ===========================================  ===========================================
clk ports              valid and ready low, rows in flight and      unaffected
                       queued reads discarded
ring ports             unaffected                                   valid and ready low, partial frames
                                                                    dropped
lane tables            flat list, built after release               unchanged
lane offsets           0, built with the tables, until a commit     unchanged
shadow list            unchanged                                    reloaded with 16, list, rounding and
                                                                    commit writes refused until then
shadow offset          unchanged                                    reloaded with 0 together with the list
line columns           all set to 0                                 unaffected
line words             kept                                         unaffected
status pending         0                                            0
status error           unchanged                                    0
status address_error   unchanged                                    0
status tables_ready    0 for the 2,115 cycles of the build, list,   resynchronized, 1 if the tables are
                       rounding and commit writes refused           filled
                       meanwhile
=====================  ===========================================  ===========================================

After a ring reset, the shadow list and offset are reloaded at the first
``ring_clk`` edge after the release at which the synchronized acknowledge is
low. List, rounding and commit writes are refused until that edge and no
longer refused for the reload after it. A reset of at least 50 ns lets any
acknowledge fall before the release, so the reload takes place at the first
edge after it, before the first frame after the reset can deliver its byte 4.

When both resets are asserted together, every state is as after power-up. The
lane tables and the shadow hold the flat list, the lane and shadow offsets,
pending, error and address_error are 0, and tables_ready rises once the
tables are filled.

7.2 Resets during a commit
--------------------------

A commit passes through the phases given in the following table, which gives
the outcome of each reset alone in each phase. The request is pending, and the
acknowledge is raised by the clk side when the tables are built.

===============================  ============================================  ============================================
Phase                            ``ring_rst_n`` alone                          ``rst_n`` alone
===============================  ============================================  ============================================
request high, copy not yet       the copy is still taken and the list is       cancelled, error 1, pending 0, tables flat
taken                            applied whole, no acknowledge, shadow 16
input held or tables being       the build completes with the copy and the     cancelled, error 1, tables flat, the hold
built                            list is applied whole, no acknowledge,        is released
                                 pending and error 0, shadow 16
acknowledge high, not yet seen   the list is applied, the acknowledge drops    either reported done (error 0) or
by the ring side                 once the request is low                       cancelled (error 1), tables flat
pending cleared, acknowledge     the list is applied, the acknowledge drops    done, error 0, tables flat
still high
===============================  ============================================  ============================================

In this table a shadow of 16 comes with a shadow offset of 0, and flat
tables are built with R = 0. Every list that the table gives as applied is
applied with the offset committed with it. In every phase a ring reset
clears address_error and a clk reset leaves it as it is.

After a ring reset the clk side finishes a build that it has started and
raises no acknowledge for it. A new commit can be accepted at once, and the
clk side takes its copy once the earlier build ends. After a clk reset the
shadow keeps the host's list and offset, so a commit written once
tables_ready is 1 again applies both.

7.3 Ring reset and frames
-------------------------

A ring reset drops a partial input frame, and bytes held in the input slices
are lost. A frame whose byte 4 has been taken from the input slices by the
ring stage has its effect, so a commit in it is applied, but its answer may
be lost or cut short. Frames
have no start marker, so after release the block takes the next byte as byte 0
of a frame. Every ring node and the host's frame sender must therefore be reset
together, and traffic restarts at byte 0. A ring reset of this block alone
while frames are in flight is not supported.

7.4 First cycles after a reset
------------------------------

The ports become ready after a reset as given in the following table. Cycles
are counted from the first rising edge of the port's clock at which the reset
input is seen high, and the ready is first high at the edge that many cycles
later.

=================  ==============  ============
Ready              Reset           Cycles
=================  ==============  ============
``nbr_req_ready``  ``rst_n``       3 ``clk``
``in_ready``       ``rst_n``       2,118 ``clk``
``ring_in_ready``  ``ring_rst_n``  2 ``ring_clk``
=================  ==============  ============

The 2,118 cycles of ``in_ready`` cover the build of the flat tables
(*Organetto-TQ specification*, section 5.3). The first transfer after a reset
is accepted in the first cycle that the port's ready is high, and is
processed as any other. After a clk reset, the first block accepted uses the
flat list with R = 0 and every line column is 0. After a ring reset, the first byte
accepted is byte 0 of a frame.


8 Requests that meet
====================

The outcome of every pair of requests that can meet on one address or
resource is given in the following table.

========================================  ==============================================================
Requests                                  Outcome
========================================  ==============================================================
line write and read of the same word      a read accepted at or after the edge of the ``rec_`` transfer
                                          of the row 7 sees the write, an earlier read sees the whole
                                          word before or after it
two line writes to one word               both land, in issue order
line write and read in one bank, one      the write goes first, the read waits for it, responses keep
cycle                                     request order
two contexts writing one word             both land, in issue order
commit and blocks in flight               blocks in flight use the old list and offset, later blocks the
                                          new ones
commit and ``in_`` traffic                ``in_ready`` low after at most two rows of the next block until
                                          the tables are built (section 6)
list or rounding write during a pending   refused, error set, shadow list and offset unchanged
commit
commit write during a pending commit      refused, error set, the pending commit goes on
write to 0x43 to 0xFF during a pending    refused for its address alone, error and address_error set,
commit                                    the pending commit goes on
list, rounding or commit write while the  refused, error set
acknowledge is still high
list, rounding or commit write while      refused, error set
tables_ready is 0
list, rounding or commit write before     refused, error set
the reload after a ring reset
status write and a pending commit         error cleared if bit 1 is set, address_error if bit 3 is
                                          set, the commit goes on
error set and cleared in one cycle        set
address_error set and cleared in one      cannot meet, because a frame carries one access
cycle
read of list n or ``rounding`` during a   returns the shadow, which is the list and offset being
pending commit                            committed
frame for this node and traffic passing   answered in place, other frames pass in order
clk reset and ring traffic                ring traffic goes on, list, rounding and commit writes are
                                          refused until tables_ready, the shadow offset and
                                          address_error are kept
ring reset and clk traffic                clk traffic goes on with the tables as committed
reset during a commit                     section 7.2
both resets together                      as power-up
========================================  ==============================================================


9 Back-pressure
===============

A low ready at one output link, with every other ready high, has the
following effects. No transfer is lost or repeated in any of these cases, and traffic
resumes at full rate when ready rises.

``rec_ready`` low
    Reconstructed rows wait at the collector, the lanes' row buffers fill and
    reconstruction stops between rows. The next block in each lane then waits
    for its vertical pass and range verdict, and the lanes start no new
    block, so ``in_ready`` falls. ``lvl_`` delivers the levels of every block
    whose inverse transform has ended, and the levels of up to 3 later blocks
    per lane and of one block in the input path wait for ``rec_ready`` (13
    blocks at ``LANES`` = 4). Line reads go on, and no new line write is
    made, because row 7 of a lower block is written when it enters the
    backward slice of ``rec_``.

``lvl_ready`` low
    Level rows wait, the lanes' level buffers fill, the column pass stops
    between column pairs, the lanes start no new block and ``in_ready``
    falls. ``rec_`` delivers the rows of every block whose column pass has
    ended, and the rows of up to 4 later blocks per lane and of one block in
    the input path wait for ``lvl_ready`` (17 blocks at ``LANES`` = 4).
    Line writes and reads go on.

``nbr_rsp_ready`` low
    Responses wait, the 4 response slots fill and ``nbr_req_ready`` falls
    after 6 reads.
    ``in_``, ``rec_``, ``lvl_`` and line writes are unaffected.

``ring_out_ready`` low
    The ring stage holds its bytes and ``ring_in_ready`` falls once its buffer
    is full. A request whose byte 4 waits in the input slices takes effect
    when the stage takes it (section 5.1). The clk domain, and a commit
    already requested, are unaffected.


10 Scan
=======

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold
``clk`` flops and chain 7 holds ``ring_clk`` flops. In shift mode
``scan_en`` is 1 and both clocks run at 10 ns. In functional mode ``scan_en``
must be 0, and the values on ``scan_in`` have no effect. The chains are
inserted by the flow, so ``scan_out`` is 0 in the RTL.
