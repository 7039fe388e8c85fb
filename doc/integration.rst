.. ============================================================================
.. integration.rst    Notes for placing Organetto-TQ in the encoder top
.. ============================================================================

=========================================
Organetto-TQ integration notes
=========================================

Organetto-TQ is delivered as one hard block, ``organetto_tq``, with
``LANES`` = 4. The encoder top has one instance. These notes give what the top
must provide and what it receives. The ports and their rules are specified in
doc/interface.rst.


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

A block of eight rows can be sent in eight consecutive cycles, and ``in_``
then runs at one row per cycle with every ready high. Four lanes carry
8 samples per cycle, 11.28 Gsample/s at 1.41 GHz. The predictor's next block in
a context may rely on the block's row 7 reaching ``rec_`` at most 120 cycles
after its row 7 was accepted, when no ready is held low and no commit is in
progress.


2 Clocks
========

``clk`` (709 ps) and ``ring_clk`` (10 ns) are asynchronous to each other and
enter on the west edge. The block's own tree keeps main-clock skew within
60 ps over all its sinks. Its clock insertion delay is given in the Liberty
views, from which the top balances its tree. The block holds its own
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
doc/interface.rst, section 7.

3.2 Ring reset
--------------

Ring frames carry no start marker. The chip's ring reset must therefore reach
``ring_rst_n`` of every ring node, this block included, and the host's frame
sender at once, and traffic must restart at byte 0 of a frame after release.
A ring reset alone returns this block's shadow list to the flat list and
leaves its lane tables as they were. A host that needs its list in force after
a ring reset writes the list and commits again.

3.3 Reset to ready
------------------

After ``rst_n`` is released, the block fills its lane tables with the flat
list before ``in_ready`` rises, about 200 ``clk`` cycles as planned. The
measured figure comes from the bench's resets run and is recorded in
doc/plan.rst, section 5.3. The other clk links are ready 3 cycles after the
release, and the ring links 3 ``ring_clk`` cycles after ``ring_rst_n`` is
released. The top must not take an early ``in_ready`` low for a fault, and
must commit its own list again after every clk reset, once status bit
tables_ready reads 1.


4 Edges and pin order
=====================

The block is a rectangle of aspect 2:1, its long edges north and south. The
pin groups are placed as in the following table, each group from west to east
on the north edge and from north to south on the west edge.

======  ==========================================================================
Edge    Groups in order
======  ==========================================================================
north   ``in_``, ``rec_``, ``nbr_req_``, ``nbr_rsp_``, ``lvl_``
west    ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_``,
        ``ring_out_``, ``scan_en``, ``scan_in``, ``scan_out``
======  ==========================================================================

The north groups follow the predictor's pin order, rows in, reconstructed
rows, read port, levels. Within a group the pins run valid, ready, then each
data field from bit 0 upward in the order of doc/interface.rst, section 1.
North pins are on M5 and M7, west pins on M4 and M6, and none lies on a
reserved M6 or M7 track. The south and east edges have no pins.

Every fourth M6 and M7 track over the block is left free for the encoder
top's frame-store buses, which may cross it anywhere. Clock nets above the
leaf buffers use M6 and M7 only, signals M2 to M7, and power M8 and M9.


5 Power
=======

VDD and VSS are pins on the M9 straps (1.6 um every 24 um for each net), which
the top's grid joins. The SRAMs draw 46 mW in all, and the logic's power comes
from the power analysis of the workload run, recorded in doc/plan.rst,
section 7.2. The block holds its static drop within 2% of each rail from its
M9 pins, so the top's grid must add its own drop to that in its share of the
chip's budget.


6 Hand-off views
================

The Makefile's ``handoff`` target builds the following views from a clean
checkout. Views that rest on the typical-only SRAM models carry that caveat,
and their timing is an estimate.

=============  ==================================================================
View           Content
=============  ==================================================================
GDS            the routed layout, SRAM and cell views merged
LEF            the abstract, with pins, obstructions on M1 to M7 and the free
               M6 and M7 tracks
Liberty        one view for each corner (slow, typical, fast) in functional mode
netlist        the final Verilog netlist with scan chains
SPEF           the parasitics of the routed layout
SDC            the constraints of the functional and shift modes
=============  ==================================================================
