.. ============================================================================
.. integration.rst    Notes for placing Organetto-TQ in the encoder top
.. ============================================================================

=========================================
Organetto-TQ integration notes
=========================================

Organetto-TQ is delivered as one hard block, ``organetto_tq``, with
``LANES`` = 4. The encoder top has one instance. Release 2.0 is the 1.6 GHz
grade of the block, and replaces release 1.2 in a top whose main clock runs
at 625 ps. It keeps the function, registers, interface cycle counts, pin
sides and pin order of release 1.2, on a new layout with its own footprint,
pin positions, timing views, power and scan chain lengths. Release 2.1 is
the 2.0 layout with groups of spare cells added for metal-only fixes, a
drop-in for release 2.0 with the same footprint, pins and abstract.
Release 2.2 refuses ring writes to unused addresses and records them in a
new status bit, a change made in the metal and via layers of the 2.1
layout alone, and is a drop-in for release 2.1. These notes give what the top must provide and what it receives. The ports and
their rules are specified in *Organetto-TQ interface*, and the block's own
design in *Organetto-TQ specification*, whose section 1.7 covers release
2.0, section 6.11 the spares and section 6.12 the metal change of release
2.2. The changes of release 2.2 from release 2.1 are given in section 10,
the spares and the changes of release 2.1 from release 2.0 in section 11,
the changes of release 2.0 from release 1.2 in section 12, and the earlier
releases in section 13.

The figures of release 2.0 come from run 25, the whole sign-off of release
2.0 from a fresh clone of commit 7bb2742, which passed sign-off and every
project check, and those of release 2.1 from run 31, the whole sign-off of
release 2.1 from a fresh clone of commit bae499e, which passed sign-off and
every project check but the spare reach (section 11), and those of release
2.2 from run 35, the whole sign-off of release 2.2 from a fresh clone of
commit 4ef943b, which passed sign-off and every project check but the
spare reach, unless named otherwise. Figures of release 1.2 come from run 20. Figures that rest on
the typical-only SRAM views are estimates and are marked as such.


1 Ports and budgets
===================

1.1 Budgets
-----------

Every output of ``clk`` leaves a flop of its link's forward slice through a
port buffer, and every input of ``clk`` drives flops of the forward slice at
its pins (*Organetto-TQ specification*, section 1.2). A ready input is the
load enable of that slice, and ``lvl_ready`` reaches it through one clock
gate. No output depends combinationally on an input. The ring links keep a
register slice at each pin, as in release 1.2.

The top's share of each cycle is given in the following table. The shares
keep their values in picoseconds from release 1.2, so the block keeps 84 ps
less of each ``clk`` cycle than at 709 ps. The same share applies to the
link's ready, which runs the same distance.

===========================  ==========  ===============================
Link                         Clock       Top's share of the cycle
===========================  ==========  ===============================
``in_`` (rows in)            clk         284 ps of 625 ps
``rec_`` (reconstructed)     clk         284 ps of 625 ps
``nbr_req_`` (read request)  clk         284 ps of 625 ps
``nbr_rsp_`` (read data)     clk         320 ps of 625 ps
``lvl_`` (levels)            clk         390 ps of 625 ps
``ring_in_``, ``ring_out_``  ring_clk    5 ns of 10 ns
===========================  ==========  ===============================

Every budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The minimum delay of every link is 0 from the same
reference, so the top must hold each input until the mean arrival after the
edge, and each output of the block holds at least that long. The hand-off
constraint files resolve that reference, for each corner, to the clock pin
of the register whose arrival lies nearest the mean, and state the mean in
their header (section 9). The mean arrivals found by sign-off are given in
section 2.2.

The block's constraints assume that every input, the clocks included, is
driven by a BUFx4_ASAP7_75t_R or a stronger driver, and that every output
drives at most 4 fF. A top that drives a pin more weakly or loads it more
must time that pin again with its own figures.

1.2 Traffic
-----------

A block of eight rows can be sent in eight consecutive cycles, and ``in_``
then runs at one row per cycle with every ready high. Four lanes carry
8 samples per cycle, 12.8 Gsample/s at 1.6 GHz, which the top-level bench
measures in its workload test in run 25. The predictor's next block in a
context may rely on the block's row 7 reaching ``rec_`` at most 120 cycles
after its row 7 was accepted, when no ready is held low and no commit is in
progress. The locked top-level bench measures 102 cycles at ``LANES`` = 4 in
run 25. At fewer than four lanes the bound holds while row 7 of every block
is accepted at least 32 cycles after row 7 of the block ``LANES`` before it,
counted from a time at which every accepted block has left ``rec_`` and
``lvl_``; for blocks sent in eight consecutive cycles that is the spacing of
row 0. Once a block comes sooner, the blocks after it in its lane can
exceed the bound even when they are so spaced, and each block of the lane
that comes later than the spacing, for example after a pause at ``in_``,
takes the excess down by as many cycles. Behind a continuous source they
take 128 and 144 cycles alternately at ``LANES`` = 2 (run 41,
*Organetto-TQ specification*, section 3.6). Level rows have no such bound,
because a block's level rows leave only after its inverse range check
(*Organetto-TQ specification*, section 3.4).

A commit stops ``in_`` at a block boundary for the drain of the blocks in
flight and 2,114 cycles of table building, about 1.32 us, while ``rec_``,
``lvl_`` and the line reads carry on. The bench measures 1,510 ns from the
commit write to the end of the crossing in run 25. At the port, up to two
rows of the first block on the new list are accepted before ``in_ready``
falls, and the rest of that block waits for the new tables.

The line read port has 4 response slots. A read accepted at edge t is
offered at ``nbr_rsp_`` after edge t + 5 and, with ``nbr_rsp_ready`` high,
taken at edge t + 6, unless a line write, or the column reset of a block with
first 1 and lower 0, is queued or in progress, which goes first (one cycle for
a column reset alone). At most 6 reads are outstanding between the ``nbr_req_`` and
``nbr_rsp_`` transfers, so with ``nbr_rsp_ready`` held low, ``nbr_req_ready``
falls after 6 reads. A read accepted at or after the ``rec_`` transfer of a
lower block's row 7 returns that row's pixels.

A data output can change while its valid is low, so the top must sample data
only with valid.

1.3 Hold of ``lvl_ready``
-------------------------

The least hold slack of the block lies on ``lvl_ready``. At the fast corner
it is +1.3 ps from the port into the valid flop of the ``lvl_`` forward
slice in run 25, with the minimum input delay of 0 ps from the mean clock
arrival and the 8 ps hold uncertainty. The block therefore leaves no hold
margin of its own on this input. The top must time the hold of its path to
``lvl_ready`` with the fast-corner timing model and constraint file, and
must not let ``lvl_ready`` change before the block's mean clock arrival
after the edge, with the skew between its own clock tree and the block's
counted at its worst.


2 Clocks
========

2.1 Clock ports
---------------

``clk`` (625 ps) and ``ring_clk`` (10 ns) are asynchronous to each other and
enter on the west edge. The block holds its own synchronizers, so the top
needs no timing between the two clocks. In shift mode both clocks run at
10 ns with ``scan_en`` at 1 (section 8).

2.2 Insertion delay and skew
----------------------------

The block's own trees keep the spread of ``clk`` within 60 ps over all its
sinks, SRAM clock pins included, and each gated SRAM pin is measured through
its gate and buffer. The project's skew check measures the arrivals on the
final layout with extracted parasitics at the slow corner, with the assumed
clock driver and without the derates. Its figures for run 25 are given in
the following table. The spread at the fast corner and the spread of
``ring_clk`` were not measured for release 2.0.

=====================================  ===================
Item                                   Run 25, slow corner
=====================================  ===================
sinks of ``clk``                       41,814
SRAM clock pins among them             31
insertion delay, earliest to latest    295.9 to 340.4 ps
insertion delay, mean                  317.3 ps
insertion delay, SRAM clock pins       308.2 to 340.4 ps
spread                                 44.5 ps
=====================================  ===================

The earliest sink is a flop of the ``in_`` forward slice, and the SRAM clock
pins are the latest.

The top balances its tree against the insertion delay of the Liberty views,
whose minimum and maximum clock tree paths are the earliest and the latest
arrival at the block's sinks, without the derates. The Liberty models leave
out the clock driver and count from an ideal edge at the pin, and their
figures grow with the transition at the pin. They are given for the rising
edge in the following table, from the timing models of section 9.

==========  ======  ===========  ===================
Clock       Corner  Transition   Insertion delay
                    at the pin   (ps)
==========  ======  ===========  ===================
clk         slow    0 ps         271.0 to 329.2
clk         slow    40 ps        281.8 to 339.9
clk         fast    0 ps         162.2 to 195.1
clk         fast    40 ps        169.0 to 201.9
ring_clk    slow    0 ps         120.5 to 137.8
ring_clk    slow    40 ps        131.3 to 148.6
ring_clk    fast    0 ps         77.6 to 89.9
ring_clk    fast    40 ps        84.4 to 96.7
==========  ======  ===========  ===================

Sign-off holds every register on a port path within 5% of the period of the
mean clock arrival, so that a budget counted from the mean holds at each of
them. The mean and the largest distance from it over the 561 port registers
of ``clk`` and the 30 of ``ring_clk`` are given in the following table for
run 25.

==========  =======  ===========  ================  ==========
Clock       Corner   Mean         Largest distance  Limit
                     arrival      from the mean
==========  =======  ===========  ================  ==========
clk         slow     310.1 ps     15.4 ps           31.25 ps
clk         typical  231.0 ps     9.8 ps            31.25 ps
clk         fast     186.5 ps     8.7 ps            31.25 ps
ring_clk    slow     144.4 ps     8.5 ps            500 ps
ring_clk    typical  111.0 ps     7.3 ps            500 ps
ring_clk    fast     92.0 ps      6.6 ps            500 ps
==========  =======  ===========  ================  ==========


3 Resets
========

3.1 Reset rules
---------------

``rst_n`` and ``ring_rst_n`` are active low, may be asserted at any time, and
are released through synchronizers inside the block, so their release needs
no timing from the top. Each must be held low for at least 50 ns with both
clocks running, which is 80 ``clk`` and 5 ``ring_clk`` periods. Either may be
asserted alone, with the outcomes of *Organetto-TQ interface*, section 7,
which also gives the outcome of each reset in each phase of a commit.

While a domain is in reset, every valid and ready output of that domain is
low. The five flops that drive the valid and ready outputs of ``clk``
(``in_ready``, ``rec_valid``, ``lvl_valid``, ``nbr_req_ready`` and
``nbr_rsp_valid``) are cleared by ``rst_n`` itself on their reset pins, so
these outputs fall as soon as ``rst_n`` falls, whatever state the reset
synchronizer is in. At the release the synchronized reset still holds their
inputs low for two edges, and the release cannot change them. The valid and
ready outputs of ``ring_clk`` are gated by the synchronized ``ring_rst_n``,
which also asserts at once.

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
list before ``in_ready`` rises. The first ready cycle of each port is given
in the following table, counted from the first rising edge of the port's
clock at which its reset is seen high, as in *Organetto-TQ interface*,
section 7.4. The top-level bench measures the 2,118 cycles of ``in_ready`` in
run 25.

=================  ==============  ===================  ==========
Ready              Reset           Cycles               Time
=================  ==============  ===================  ==========
``nbr_req_ready``  ``rst_n``       3 ``clk``            1.9 ns
``in_ready``       ``rst_n``       2,118 ``clk``        1.32 us
``ring_in_ready``  ``ring_rst_n``  2 ``ring_clk``       20 ns
=================  ==============  ===================  ==========

The top must not take the long low ``in_ready`` for a fault. List and commit
writes are refused until status bit tables_ready reads 1, and a clk reset
during a commit cancels it and sets the error bit, so the host commits its
own list again after every clk reset, once tables_ready reads 1.


4 Outline and pins
==================

4.1 Outline
-----------

The floorplan stage computes the outline from the synthesized netlist, at
63% utilization of its cells and SRAMs in a core of aspect 2:1 made of whole
rows and sites, with a margin of 2.16 um (*Organetto-TQ specification*,
section 6.1). A new netlist can therefore move the outline and the pins, and
the figures below hold for the netlist of run 25. The sizes are given in the
following table. The origin is the lower left corner of the die, and the
long edges face north and south.

==================  ====================  ==============================
Item                Size (um)             Position (um)
==================  ====================  ==============================
die                 332.100 x 168.210     (0, 0) to (332.100, 168.210)
core                327.78 x 163.89       (2.16, 2.16) to (329.94, 166.05)
margin              2.16 on every side
==================  ====================  ==============================

The netlist of run 25 has 158,017 cells, buffers and ties aside, and the 19
SRAMs. The floorplan stage summed 33,814 um2 of cell and SRAM footprints,
9,831 um2 of them SRAM, which at 63% and 2:1 gives 607 rows of 0.270 um and
6,070 sites of 0.054 um, filled to 62.9%. Synthesis reports 33,614 um2 for
the same netlist by the library's cell areas, 62.6% of the core.

4.2 Pin groups
--------------

Every signal pin lies on the north or the west edge, and the south and east
edges have none. The groups are placed as given in the following table, from
west to east on the north edge and from south to north on the west edge.
Positions are pin centres, read from the abstract of run 25
(views/organetto_tq.lef), which agrees with the final layout on every pin.

===============  =====  =====  ====  ======================  ===========
Group            Edge   Layer  Pins  Span (um)               Pitch (um)
===============  =====  =====  ====  ======================  ===========
``in_``          north  M5     178   x = 4.140 to 106.092    0.576
``rec_``         north  M5     90    x = 106.668 to 157.932  0.576
``nbr_req_``     north  M5     17    x = 158.508 to 167.724  0.576
``nbr_rsp_``     north  M5     127   x = 168.300 to 240.876  0.576
``lvl_``         north  M5     138   x = 241.452 to 320.364  0.576
``clk``          west   M4     1     y = 43.116              1.968
``rst_n``        west   M4     1     y = 45.084              1.968
``ring_clk``     west   M4     1     y = 47.052              1.968
``ring_rst_n``   west   M4     1     y = 49.020              1.968
``ring_in_``     west   M4     10    y = 50.988 to 68.700    1.968
``ring_out_``    west   M4     10    y = 70.668 to 88.380    1.968
``scan_en``      west   M4     1     y = 90.348              1.968
``scan_in``      west   M4     8     y = 92.316 to 106.092   1.968
``scan_out``     west   M4     8     y = 108.060 to 121.836  1.968
===============  =====  =====  ====  ======================  ===========

The 550 north pins form one row at a single pitch, and so do the 41 west
pins. A north pin is 0.024 um wide and reaches 0.084 um into the die from its
edge, and a west pin is the same rotated. Pins sit on the kit's M5 and M4
tracks, 12 tracks apart on the north edge and 41 on the west edge.

4.3 Pin order
-------------

The north groups follow the predictor's pin order, rows in, reconstructed
rows, read port, levels. The order within each group is given in the following
table. A bus runs from bit 0 upward, which is west to east on the north edge
and south to north on the west edge.

==============  ==================================================================
Group           Pins in order
==============  ==================================================================
``in_``         ``in_valid``, ``in_ready``, ``in_data[175:0]``
``rec_``        ``rec_valid``, ``rec_ready``, ``rec_data[87:0]``
``nbr_req_``    ``nbr_req_addr[9:0]``, ``nbr_req_ctx[4:0]``, ``nbr_req_ready``,
                ``nbr_req_valid``
``nbr_rsp_``    ``nbr_rsp_ctx[4:0]``, ``nbr_rsp_data[119:0]``, ``nbr_rsp_ready``,
                ``nbr_rsp_valid``
``lvl_``        ``lvl_valid``, ``lvl_ready``, ``lvl_data[135:0]``
``ring_in_``    ``ring_in_data[7:0]``, ``ring_in_ready``, ``ring_in_valid``
``ring_out_``   ``ring_out_data[7:0]``, ``ring_out_ready``, ``ring_out_valid``
==============  ==================================================================


5 Routing over the block
========================

5.1 Reserved tracks
-------------------

Every fourth M6 and M7 track over the whole die is left free for the encoder
top's frame-store buses, which may cross the block anywhere. The tracks are
counted from the kit's track origin, as given in the following table for the
abstract of run 25. Positions are centre lines, measured from the die origin.

=====  ===========  ============  ============  ======  ========================
Layer  Direction    Offset (um)   Period (um)   Tracks  Centre lines (um)
=====  ===========  ============  ============  ======  ========================
M6     horizontal   0.016         0.256         657     y = 0.016 to 167.952
M7     vertical     0.016         0.256         1,298   x = 0.016 to 332.048
=====  ===========  ============  ============  ======  ========================

The block has no wire, via pad or supply shape on a reserved track, and no
shape wider than the 32 nm track width within the 72 nm that a wire on the
track needs from it. A wire of the top on a reserved track must be of the
minimum width of its layer.

5.2 Layers
----------

What the top may place over the block on each layer is given in the
following table, with the way the abstract shows it.

=====  ==================================  ==============================================
Layer  Top's use over the block            Abstract
=====  ==================================  ==============================================
M1     none                                one obstruction over the die
M2     none                                one obstruction over the die
M3     none                                one obstruction over the die
M4     access to the west pins only        obstruction with a cut-out at each west pin
M5     access to the north pins only       obstruction with a cut-out at each north pin
M6     the reserved tracks only            bands between the open tracks, DESIGNRULEWIDTH
                                           0.032
M7     the reserved tracks only            bands between the open tracks, DESIGNRULEWIDTH
                                           0.032
M8     none                                the block's supply straps as obstruction
M9     supply straps on the block's pins   VDD and VSS pins (section 6)
=====  ==================================  ==============================================

Each open track is a stripe 0.096 um wide on its centre line, the wire and
the minimum spacing on each side. The bands between the stripes carry the
design rule width of a minimum wire, so the top's router spaces a wire on the
track from them by the minimum spacing. A pin's cut-out keeps the wide
spacing of its layer from the obstruction, so the top may reach the pin from
its edge. In run 25 wires of other nets enter the cut-outs of five north
pins on M5 and of ``scan_out[3]`` on M4. The abstract shows them as
obstruction, and none covers a pin.


6 Supply
========

6.1 Supply pins
---------------

VDD and VSS are pins on the block's M9 straps, which run north to south over
the core. The top's M9 grid joins them with vertical straps of its own at the
same x positions, which overlap the block's pins and continue across the die
edge. The pins are given in the following table.

=====  ======  ======  ===========  ==============  ============  ==================
Net    Layer   Straps  Width (um)   First x (um)    Pitch (um)    y (um)
=====  ======  ======  ===========  ==============  ============  ==================
VSS    M9      32      1.6          3.36 to 4.96    10.24         2.112 to 166.112
VDD    M9      32      1.6          8.48 to 10.08   10.24         2.151 to 166.059
=====  ======  ======  ===========  ==============  ============  ==================

The two nets alternate 5.12 um apart. Below the pins the grid runs M8 straps
over the whole core and single-cut stacks down to M5 and the cell rails, as
given in *Organetto-TQ specification*, section 7.

6.2 Static drop
---------------

The chip's limit is 2% of the supply on each rail, 14 mV at the typical
corner's 0.7 V, shared by the block and the top's grid, because their drops
add. Sign-off computes the block's own drop from its M9 pins with ideal
supplies at the pins. It adds to each SRAM's typical-only Liberty power a
fixed load of 4.6 mW per 256x128, 2.9 mW per 256x64 and 2.3 mW per 64x64,
the specification's loads scaled to 1.6 GHz, so the drop is an estimate.
The drop of run 25 and the share left to the top are given in the following
table.

=====  ===================  ===================
Rail   Block's drop,        Left to the top
       run 25
=====  ===================  ===================
VDD    6.97 mV (0.995%)     7.03 mV (1.005%)
VSS    6.42 mV (0.916%)     7.58 mV (1.084%)
=====  ===================  ===================

The top's grid, from its supply pads to the block's M9 pins, must stay within
these shares at the block's workload. The largest drops lie at the
inverse-transpose SRAMs of lane 0 (VDD) and lane 3 (VSS), on the south edge.


7 Power
=======

The power of the block at the top-level bench's workload (sustained random
blocks with every ready high), at the typical corner, is given in the
following table for release 2.0 from run 25 and for release 1.2 from run
20. The SRAMs draw their Liberty power plus the fixed loads of section 6.2,
which were 4, 2.5 and 2 mW in release 1.2, so the figures are estimates.
Activity comes from a simulation without cell delays, which leaves out
glitch power.

=========================  ===================  ===================  ==========
Part                       Release 2.0, run 25  Release 1.2, run 20  Change
                           (mW)                 (mW)                 (mW)
=========================  ===================  ===================  ==========
SRAMs                      120.14               105.48               +14.66
registers                  56.15                41.92                +14.23
clock network              19.25                14.66                +4.59
other logic                27.56                23.34                +4.22
total                      223.09               185.40               +37.69
leakage, within the parts  2.58                 2.57                 +0.01
=========================  ===================  ===================  ==========

The clock runs 13% faster than in release 1.2, and the registers and the
clock network also serve the added pipeline stages, with 42,424 registers
against 35,079. Of the rise in the SRAMs, 7.00 mW is the larger fixed loads
(53.00 mW against 46.00 mW).

The cells of the layout are given in the following table, from the
project's SLVT check, with taps, fill and decap aside. The limit on SLVT is
25% of these cells. The SLVT cells sit on late paths, where the setup repair
gives a cell the SLVT flavour of its size.

==================  ===================  ===================
Cells               Release 2.0, run 25  Release 1.2, run 20
==================  ===================  ===================
placed              177,898              161,263
RVT                 115,197              98,565
LVT                 58,930               60,575
SLVT                3,771 (2.12%)        2,123 (1.32%)
==================  ===================  ===================


8 Scan
======

Every register but nine is a mux-scan flop in one of 8 chains, which the flow
swaps in after the floorplan and stitches by location after global
placement. The nine are the four flops of the two reset synchronizers and
the five valid and ready flops at the ``clk`` output pins, which clear on
``rst_n`` and have no scan twin in the kit (section 3.1). The SRAMs are not
scanned. The chains of run 25 are given in the following table. Chain i runs
from ``scan_in[i]`` to ``scan_out[i]``.

=======  ============  ======================  ============
Chain    Clock         Flops                   Output
=======  ============  ======================  ============
0 to 6   ``clk``       5,968 each              uninverted
7        ``ring_clk``  639, 640 from release   inverted
                       2.2 (section 10)
=======  ============  ======================  ============

The kit's scan flop has only an inverting output, so each of the 42,415
scan flops (42,416 in release 2.2) inverts the bit that it shifts. Chains 0
to 6 have an even length and pass data through uninverted. Chain 7 has an
odd length up to release 2.1, so ``scan_out[7]`` gives the complement of
the bit shifted in at ``scan_in[7]``. In release 2.2 it has 640 flops and
one inverter on its scan path, and still gives the complement. A chip-level
pattern set must be generated from the netlist of the release in use.

No chain crosses domains, and chain 7 shifts on ``ring_clk``, so both clocks
must run during shift. The shift mode is given in the following table.

===========================  ====================================================
Item                         Shift mode
===========================  ====================================================
``scan_en``                  1 (0 in functional mode, where ``scan_in`` has no
                             effect)
``clk``, ``ring_clk``        10 ns each
port budget                  2 ns outside, on the port's own clock, every port
``rst_n``, ``ring_rst_n``    held high, as in the shift check
clock gates                  open, ``scan_en`` drives each test enable
===========================  ====================================================

The project's shift check shifts 256 bits through every chain of the final
netlist, and in run 25 each came out after the chain's length with the
polarity of the table. In functional mode ``scan_in[6:0]`` and
``scan_out[6:0]`` are timed at 312 ps on ``clk``, half a period, and
``scan_in[7]`` and ``scan_out[7]`` at 5 ns on ``ring_clk``, so that no port
is left unconstrained. The chains exist only in the netlist. In the RTL,
``scan_out`` is tied to 0 and ``scan_in`` is unread, so a chip-level scan
simulation must use the netlist view, and the sign-off equivalence holds
``scan_en`` at 0 and leaves ``scan_out`` out of the comparison.


9 Hand-off views
================

``make views`` builds the hand-off views from the final layout, the one
with spares, into build/flow/views/, and reads each one back
(flow/views.mk). The views are
given in the following table. Timing views come in two corners, slow (SS,
0.63 V, 100 C) with the maximum RC, and fast (FF, 0.77 V, 0 C) with the
minimum RC.

===============================  ===================================  =========  =========
File                             Content                              Corner     Committed
===============================  ===================================  =========  =========
organetto_tq.gds                 routed layout with the standard      none       no
                                 cells merged, SRAM cells empty
organetto_tq.lef                 abstract with pins, obstructions     none       yes
                                 and the open tracks
organetto_tq_slow.lib            timing model, functional mode        slow       yes
organetto_tq_fast.lib            timing model, functional mode        fast       yes
organetto_tq.v                   final netlist with scan chains       none       no
organetto_tq_max.spef            parasitics of the routed layout      slow       no
organetto_tq_min.spef            parasitics of the routed layout      fast       no
organetto_tq_func_slow.sdc       functional constraints, resolved     slow       no
organetto_tq_func_fast.sdc       functional constraints, resolved     fast       no
organetto_tq_shift_slow.sdc      shift constraints, resolved          slow       no
organetto_tq_shift_fast.sdc      shift constraints, resolved          fast       no
organetto_tq_spares.txt          spare map: instance, cell, group,    none       yes
                                 place and orientation
===============================  ===================================  =========  =========

The committed copies are in views/, rebuilt from the release 2.1 layout.
Those of release 2.0 are in views/release_2_0/ (``make views_2_0`` builds
them from the 2.0 layout into build/flow/views_2_0/), those of release 1.2
in views/release_1_2/ and those of release 1.1 in views/release_1_1/. The
sign-off command holds the committed copies equal to the ones built from
the layout, and found them equal in run 31. ``make views_update`` copies
the built ones there.

The timing models have the same 591 pins and the same 1,176 timing arcs as
those of release 1.2, with new values. The top must therefore time its links
again with the timing models and constraint files of release 2.0.

The kit's extraction rules hold a single RC model, so the maximum and minimum
RC files are one extraction, and sign-off times both corners on it too. The
SRAMs have one typical view, which serves both corners, so every arc of the
timing models that passes an SRAM is an estimate. The Liberty views model the
functional mode only, and the top times shift mode on the netlist with the
shift constraints and the parasitics. Each constraint file is written for
one corner, with every port budget set against the reference pin of
section 1.1 and the mean arrival in its header, so that it needs no other
file. The GDS leaves the 19 SRAM cells empty, because the kit's SRAM views
have no layout.


10 Release 2.2: unused ring addresses refused
=============================================

10.1 What changes
-----------------

A ring write for this node to an address from 0x43 to 0xFF, which holds no
register, is answered with operation 6 (write refused) and its own data,
and sets status bit 1 (``error``) and the new status bit 3
(``address_error``). Releases 1.0 to 2.1 answered such a write with
operation 4 and ignored it. Bit 3 is sticky, cleared by a status write with
bit 3 set and by a ring reset, and kept through a clk reset
(*Organetto-TQ interface*, sections 5.2 and 7). A host that writes 2 to the
status register to clear ``error``, as the release 1.2 testbench does,
leaves bit 3 set, and must write 8 or 10 to clear it. A host that reads the
status register and expects bits 7:3 at 0 must now expect bit 3 to follow
its own unused-address writes.

Scan chain 7 grows from 639 to 640 flops, because the new register is a
spare flop of release 2.1 spliced into it between ``shadow[394]`` and
``shadow[392]``. A spare inverter after it keeps the chain's output
inverted, as in release 2.1 (section 8). Chains 0 to 6 do not change. A
chip-level pattern set must be generated again from the release 2.2
netlist.

The change is made in the metal and via layers of the 2.1 layout. A
comparison of the two GDS files layer by layer (``make mask_diff``, run 34)
finds eight masks whose shapes differ: V1, M2, V2, M3, V3, M4, V4 and M5.
M1 gains and loses via pads inside cell pins, and its merged shapes are
those of release 2.1, as are those of every other layer.

10.2 What stays
---------------

The following are as in release 2.1:

- every cell, spare, tie cell and filler, in the same place
- the ports, pins, pin order, footprint and abstract (views/organetto_tq.lef
  is equal to the 2.1 abstract byte for byte)
- the clocks, modes, resets and every cycle count at the interface, among
  them the ring cycle at which an answer leaves
- the clock tree and its sinks, with no sink of ``clk`` added or removed
- M6 to M9 and the vias that reach them: the clock trunks, the reserved
  M6 and M7 tracks of the encoder top and the power grid
- the registers at 0x00 to 0x42, their refusal rules, and reads of unused
  addresses (operation 5, data 0)

The timing models are rebuilt from the 2.2 layout and committed in views/,
with those of release 2.1 kept in views/release_2_1/. Their pins and arcs
are those of release 2.1. Setup at the slow corner is +7.9 ps (+8.1 ps in
2.1), hold +14.2 ps at the slow and +0.7 ps at the fast corner, and power
at the workload 223.61 mW, as in 2.1 (run 35), so the top's links keep
their margins.


11 Release 2.1: spare cells
===========================

11.1 What stays
---------------

Release 2.1 is release 2.0 with spare cells added in the free sites of its
routed layout. Every 2.0 cell keeps its place, every 2.0 wire keeps its
shape, and the clock tree keeps its cells. The footprint, the pins, the
reserved tracks, the supply pins and the abstract are those of release 2.0
byte for byte, so the top's floorplan, pin routes and straps stay as they
are. The function, the registers and the scan chains, with their lengths
and polarity, are unchanged, because no spare is on a chain and every
spare input is tied low.

11.2 The spares
---------------

The block holds 134 groups of 17 cells, listed with their places in
views/organetto_tq_spares.txt. A group holds two INVx1, two BUFx4, two
NAND2x1, two NOR2x1, one each of AOI21x1, OAI21x1, AOI22xp5, OAI22xp5,
XOR2xp5 and XNOR2xp5, and two SDFHx1 scan flops, all LVT, with one TIELOx1
that ties every input of the group low through the net
``spare_g<group>_tie``. Outputs are open. Each spare flop's clock pin is on
the leaf net of the flop beside it, so it is clocked like the logic around
it and draws clock power. The spares are named ``spare_g<group>_<role>_<copy>``
and the tie cells ``spare_g<group>_tielo``, and they are fixed and marked
do-not-touch. From every placed cell, a spare of every type lies within 30
um, except near the feet of the channels between the lane SRAMs, where the
farthest spare flop lies 42.8 um away (*Organetto-TQ specification*,
section 6.11).

A metal-only fix takes a spare near the logic to be changed, removes the
spare's input pins from the tie net, and connects its inputs and output in
metal and vias. A spare flop used in a fix keeps its clock and is joined to
its chain in metal: its SI to the QN of the flop before it on the chain and
its QN to the SI of the flop after it, so that the chain grows by one
inverting flop and an inverter must be added for the chain to keep its
polarity, as section 8 gives it. Such a fix is judged by the sign-off
command's ``base_layers`` comparison against the 2.1 database.

11.3 What changes
-----------------

The items that change for the top are given in the following table, with
the figures of release 2.0 from run 25 and those of release 2.1 from run
31.

================================  ===========================  ===========================
Item                              Release 2.0                  Release 2.1
================================  ===========================  ===========================
cells                             177,898 placed               180,176 placed, 2,278 spares and ties
sinks of ``clk``                  41,814                       42,079, 265 of them spare flops
spread of ``clk``, slow           44.5 ps                      44.5 ps
setup, hold (sign-off)            +5.7 ps; +11.9 SS, +1.3 FF   +8.1 ps; +14.4 SS, +0.7 FF
power at the workload             223.09 mW                    223.61 mW, 0.39 mW of it the spare flops
static drop                       1.00% VDD, 0.92% VSS         1.00% VDD, 0.92% VSS
timing models                     views/release_2_0/           views/, with the same pins
                                                               and arcs and new values
================================  ===========================  ===========================

The timing models change by the load of the spare flops on their leaf nets
and by the coupling of the new wires, so the top should time its links
again with the views of release 2.1, although the port budgets are met with
the same margins (run 31).


12 Release 2.0 against release 1.2
==================================

12.1 What stays
---------------

The following are as in release 1.2:

- the function, the registers and the ring map (*Organetto-TQ interface*)
- the cycle counts at the interface, among them those of reset to ready,
  of the line reads and of a commit's hold
- the pin sides and the pin order (section 4.3)
- the modes, the clocks and the resets, with the minimum reset length of
  50 ns
- the signal layers M2 to M7, the reserved M6 and M7 tracks (every fourth)
  and the supply pins on M9

The locked top-level testbench of release 1.2 passes unchanged on the
release 2.0 RTL, in all 12 of its runs in run 25.

12.2 What changes
-----------------

The items that change for the top are given in the following table, with
the figures of release 1.2 from run 20 and the section that gives those of
release 2.0. The top's floorplan, its routes to the pins and its M9 straps
over the block must be redone for the new die, and its links timed again
with the views of section 9.

==============================  ========================================  ============
Item                            Release 1.2                               Release 2.0
==============================  ========================================  ============
``clk`` period                  709 ps                                    section 2.1
``clk`` outputs                 backward slice's mux at the pins, ready   sections 1.1
                                combinational, valid and ready gated by   and 3.1
                                the synchronized ``rst_n``
latency, locked bench           97 cycles                                 section 1.2
throughput                      11.28 Gsample/s                           section 1.2
commit crossing, bench          about 1,770 ns                            section 1.2
die                             318.60 x 161.46 um                        section 4.1
north pins                      pitch 0.528 um, x = 4.140 to 294.012      section 4.2
west pins                       pitch 1.872 um, y = 41.436 to 116.316     section 4.2
reserved tracks                 631 on M6, 1,245 on M7                    section 5.1
supply pins                     31 VSS and 30 VDD straps                  section 6.1
spread of ``clk``, slow         50.1 ps over 34,469 sinks                 section 2.2
static drop                     VDD 7.3 mV (1.04%), VSS 8.9 mV (1.27%)    section 6.2
power and cells                 section 7                                 section 7
scan chains                     4,896 to 5,004 flops on ``clk``, 639 on   section 8
                                ``ring_clk``, every chain uninverted
timing models                   views/release_1_2/                        section 9
==============================  ========================================  ============


13 Earlier releases
===================

Releases 1.0 to 1.2 run ``clk`` at 709 ps on the die and pins of section
11.2, with the pin sides and pin order of release 2.0. Their full notes,
with every figure, are this document at commit 60093e6. Their commits and
sign-off runs are given in the following table.

=======  =======  ==============================  ==================
Release  Commit   Sign-off runs                   Views
=======  =======  ==============================  ==================
1.0      8e2c3e1  12, release run 13              not kept
1.1      b4457db  16, release run 17              views/release_1_1/
1.2      ba2c573  20, release run 21 at b3e6016   views/release_1_2/
=======  =======  ==============================  ==================

13.1 Release 1.2 against release 1.1
------------------------------------

Release 1.2 is a drop-in replacement for release 1.1. It adds the ring
register ``rounding`` at address 0x42, which sets the quantizer's rounding
offset, and at its reset value of 0 the block gives the results of release
1.1 bit for bit (*Organetto-TQ interface*, section 5.4). It was made as a
functional ECO on the release 1.1 layout, which moved no cell, and its
abstract is that of release 1.1 byte for byte. Its 175 new flops joined the
chains of their own clocks, and chain 7 grew to 639 flops with a scan-path
inverter that kept it uninverted. The timing models kept their pins and
arcs with new values, and the power at the workload rose by 0.55 mW.

13.2 Release 1.1 against release 1.0
------------------------------------

Release 1.1 is a drop-in replacement for release 1.0, with the same
function, die, pins, reserved tracks and supply pins. It gates the clocks
of 19 SRAM ports, each gate enabled by its port's own enable and held open
by ``scan_en`` in shift mode (*Organetto-TQ specification*, sections 4.4 and
6.8). The power at the workload fell from 220.24 mW to 184.85 mW and the
block's static drop on VSS from 1.50% to 1.27%. The spread of ``clk`` at the
slow corner grew from 34.9 ps to 49.9 ps, because each gated SRAM pin is
clocked through its gate and a buffer of its own. The abstract differed from
that of release 1.0 only in wires of other nets inside M5 pin cut-outs, and
the timing models kept their pins and arcs with new values.
