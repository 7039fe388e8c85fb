.. ============================================================================
.. integration.rst    Notes for placing Organetto-TQ in the encoder top
.. ============================================================================

=========================================
Organetto-TQ integration notes
=========================================

Organetto-TQ is delivered as one hard block, ``organetto_tq``, with
``LANES`` = 4. The encoder top has one instance. These notes give what the top
must provide and what it receives. The ports and their rules are specified in
*Organetto-TQ interface*.


1 Ports and budgets
===================

Each link is registered on both sides of the block's pins, so the top sees a
flop or one gate from flops at every output and one flop or mux at every
input. The top's share of each cycle is given in the following table. It
counts from the mean clock arrival at the block's registers, and the same
budget applies to the link's ready, which runs the same distance.

===========================  ==========  ==============================
Link                         Clock       Top's share of the 709 ps cycle
===========================  ==========  ==============================
``in_`` (rows in)            clk         284 ps
``rec_`` (reconstructed)     clk         284 ps
``nbr_req_`` (read request)  clk         284 ps
``nbr_rsp_`` (read data)     clk         320 ps
``lvl_`` (levels)            clk         390 ps
``ring_in_``, ``ring_out_``  ring_clk    5 ns of 10 ns
===========================  ==========  ==============================

The block's constraints assume that every input, the clocks included, is
driven by a BUFx4_ASAP7_75t_R or a stronger driver, and that every output
drives at most 4 fF. A top that drives a pin more weakly or loads it more must
time that pin again with its own figures.

A block of eight rows can be sent in eight consecutive cycles, and ``in_``
then runs at one row per cycle with every ready high. Four lanes carry
8 samples per cycle, 11.28 Gsample/s at 1.41 GHz, which the top-level bench
measures in its workload run. The predictor's next block in a context may rely
on the block's row 7 reaching ``rec_`` at most 120 cycles after its row 7 was
accepted, when no ready is held low and no commit is in progress. The
top-level bench measures 97 cycles. Level rows have no such bound, because a
block's level rows leave only after its inverse range check. In the lane
bench, level row 7 leaves the lane 85 cycles after row 7 enters it.

A commit stops ``in_`` at a block boundary for the drain of the blocks in
flight and 2,114 cycles of table building, about 1.5 us, while ``rec_``,
``lvl_`` and the line reads carry on. At the port, up to two rows of the
first block on the new list are accepted before ``in_ready`` falls, and the
rest of that block waits for the new tables.

The line read port has 4 response slots. A read accepted at edge t is
offered at ``nbr_rsp_`` after edge t + 5 and, with ``nbr_rsp_ready`` high,
taken at edge t + 6, unless a line write is queued or in progress, which goes
first. At most 6 reads are outstanding between the ``nbr_req_`` and
``nbr_rsp_`` transfers, so with ``nbr_rsp_ready`` held low, ``nbr_req_ready``
falls after 6 reads. A read accepted at or after the ``rec_`` transfer of a
lower block's row 7 returns that row's pixels.

A data output can change while its valid is low, so the top must sample data
only with valid.


2 Clocks
========

``clk`` (709 ps) and ``ring_clk`` (10 ns) are asynchronous to each other and
enter on the west edge. The block's own tree keeps main-clock skew within
60 ps over all its sinks. Its clock insertion delay is given in the Liberty
views, from which the top balances its tree. On the last routed layout it is
275 to 327 ps at the slow corner, with a spread of 52.3 ps, and the final
layout's figures replace these in the views. The block holds its own
synchronizers, so the top needs no timing between the two clocks. In shift
mode both clocks run at 10 ns with ``scan_en`` at 1.


3 Resets
========

3.1 Reset rules
---------------

``rst_n`` and ``ring_rst_n`` are active low, may be asserted at any time, and
are released through synchronizers inside the block, so their release needs
no timing from the top. Each must be held low for at least 50 ns with both
clocks running. Either may be asserted alone, with the outcomes of
*Organetto-TQ interface*, section 7, which also gives the outcome of each
reset in each phase of a commit.

3.2 Ring reset
--------------

Ring frames carry no start marker. The chip's ring reset must therefore reach
``ring_rst_n`` of every ring node, this block included, and the host's frame
sender at once, and traffic must restart at byte 0 of a frame after release.
A partial frame is dropped, and a frame whose last byte was taken before the
reset has its effect but may lose its answer. A ring reset alone returns this
block's shadow list to the flat list and leaves its lane tables as committed,
and a commit whose copy the clk side had taken is still applied whole. A host
that needs its list known after a ring reset writes the list and commits
again. List and commit writes are refused until the shadow has been
reloaded, which with a reset of at least 50 ns happens before the first frame
after the reset is complete.

3.3 Reset to ready
------------------

After ``rst_n`` is released, the block fills its lane tables with the flat
list before ``in_ready`` rises, 2,118 ``clk`` cycles (3.0 us) after the
release of ``rst_n``. ``nbr_req_ready`` rises 3 ``clk`` cycles after the
release and ``ring_in_ready`` 2 ``ring_clk`` cycles after that of
``ring_rst_n``, as counted in *Organetto-TQ interface*, section 7.4. The top
must not take the long low ``in_ready`` for a fault. List and commit writes
are refused until status bit tables_ready reads 1, and a clk reset during a
commit cancels it and sets the error bit, so the host commits its own list
again after every clk reset, once tables_ready reads 1.


4 Edges and pin order
=====================

The block is a rectangle of 312.3 um by 158.2 um in run 04, its long edges
north and south. The final layout derives its outline from the present
netlist by the same rule, and its size is given in the LEF view. The pin
groups are placed as in the following table, from west to east
on the north edge and from south to north on the west edge.

======  ==========================================================================
Edge    Groups in order
======  ==========================================================================
north   ``in_``, ``rec_``, ``nbr_req_``, ``nbr_rsp_``, ``lvl_``
west    ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_``,
        ``ring_out_``, ``scan_en``, ``scan_in``, ``scan_out``
======  ==========================================================================

The north groups follow the predictor's pin order, rows in, reconstructed
rows, read port, levels. The order within each group is given in the following
table. A bus runs from bit 0 upward.

==============  ==================================================================
Group           Pins in order
==============  ==================================================================
``in_``         ``in_valid``, ``in_ready``, ``in_data``
``rec_``        ``rec_valid``, ``rec_ready``, ``rec_data``
``nbr_req_``    ``nbr_req_addr``, ``nbr_req_ctx``, ``nbr_req_ready``,
                ``nbr_req_valid``
``nbr_rsp_``    ``nbr_rsp_ctx``, ``nbr_rsp_data``, ``nbr_rsp_ready``,
                ``nbr_rsp_valid``
``lvl_``        ``lvl_valid``, ``lvl_ready``, ``lvl_data``
``ring_in_``    ``ring_in_data``, ``ring_in_ready``, ``ring_in_valid``
``ring_out_``   ``ring_out_data``, ``ring_out_ready``, ``ring_out_valid``
==============  ==================================================================

The 550 north pins are on M5 at a pitch of 0.528 um, from x = 4.1 um to
x = 294.0 um. The 41 west pins are on M4 at a pitch of 1.872 um, from
y = 40.6 um to y = 115.5 um. No pin lies on a reserved M6 or M7 track, and the
south and east edges have no pins.

Every fourth M6 and M7 track over the block is left free for the encoder
top's frame-store buses, which may cross it anywhere. Clock nets above the
leaf buffers use M6 and M7 only, signals M2 to M7, and power M8 and M9.


5 Power
=======

VDD and VSS are pins on the M9 straps (1.6 um wide, every 20.48 um for each
net), which the top's grid joins. The SRAMs draw 46 mW in all. The logic's
power and the block's static drop have not yet been measured, and are to be
recorded in *Organetto-TQ specification*, section 7.2. The block is designed to
hold its static drop within 2% of each rail from its M9 pins, and the top's
grid adds its own drop to that in its share of the chip's budget.


6 Hand-off views
================

The Makefile's ``handoff`` target builds the following views from a clean
checkout. Views that rest on the typical-only SRAM models carry that caveat,
and their timing is an estimate.

=============  ==================================================================
View           Content
=============  ==================================================================
GDS            the routed layout with the standard cells merged, and the 19 SRAM
               cells left empty because the kit's SRAM views have no layout
LEF            the abstract, with pins, obstructions on M1 to M7 and the free
               M6 and M7 tracks
Liberty        one view for each corner (slow, typical, fast) in functional mode
netlist        the final Verilog netlist with scan chains
SPEF           the parasitics of the routed layout
SDC            the constraints of the functional and shift modes
=============  ==================================================================
