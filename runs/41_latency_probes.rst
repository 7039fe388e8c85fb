.. ============================================================================
.. 41_latency_probes.rst    Latency at fewer than four lanes
.. ============================================================================

Run 41: latency of release 2.2 at fewer than four lanes
=======================================================

Specification 3.6 and integration 1.2 said that at fewer than four lanes
the 120-cycle bound holds for a block whose row 0 is accepted at least 32
cycles after that of the block ``LANES`` before it. Behind a continuous
source at ``LANES`` = 2, ``in_ready`` paces every block to that spacing
from block 9 on, and those blocks still take 128 and 144 cycles. The
probes below measured how the latency depends on the spacing of every
earlier block, and the two sections were corrected from them. The design
was not changed. Every probe ran on the 2.0 RTL with eco/rtl.patch (main at
48b5758).

Set-up
------

A scratch testbench, not committed, drove the ports at ``LANES`` = 2, 3 and
4, built in Verilator 5.046 with the testbench's cell and SRAM models:
625 ps ``clk``, 10 ns ``ring_clk``, QP 30, random pixels, block n in
context n modulo 32, first and lower 0, the flat list built after reset,
no ring access, no line read, no commit, and ``rec_ready`` and
``lvl_ready`` high throughout. Latency was counted as in specification 3.6,
from the cycle in which a block's row 7 is accepted at ``in_`` to the cycle
in which its row 7 is presented at ``rec_``. A lone block took 102 cycles at
every ``LANES``, the locked bench's figure at ``LANES`` = 4. The bench
checked the context of every ``rec_`` row 7 against the order of the
blocks accepted, and reported 0 errors in all 455 runs; a copy that
expected each context one higher reported 30 errors in 30 blocks. The
bench also read each lane's clock-gate enable to find when every lane was
idle. The runs are single-threaded, and a run made twice gave the same
output but for the simulator's time line.

The sources were:

- continuous: a row offered in every cycle;
- spaced: the fastest source in which row 0 of every block is offered no
  sooner than 32 cycles after row 0 of the block ``LANES`` before it was
  accepted, rows 1 to 7 in the cycles after it;
- random, row 7 spaced: random pauses before row 0 and between rows, and
  row 7 of every block held back until 32 cycles after row 7 of the block
  ``LANES`` before it, 400 blocks from the rise of ``in_ready``, four sets
  of pause probabilities and lengths with 12 seeds each;
- random, row 0 spaced: the same pauses, with the spaced source's rule on
  row 0 instead of row 7;
- spread: the spaced source in which every second, third or fourth block
  has a pause of 1 to 8 cycles after each of rows 0 to 6;
- burst and pause: 20 blocks from the continuous source, then a pause of 0
  to 200 cycles at ``in_`` after row 7 of block 19, then the spaced source
  for 60 blocks;
- burst and spaced: 9 or 20 blocks from the continuous source, then the
  spaced rule at 32 or 36 cycles counted from the burst's blocks too, with
  no pause.

Results
-------

Continuous source, latency of blocks 0 onwards in cycles:

=======  ======================================================================
LANES    Latency
=======  ======================================================================
4        102 for every block
3        102 (blocks 0 to 2), 110, 118, 126 (three blocks each), 134
         (block 12), 128, 128, 136 (blocks 13 to 15), then 128, 128, 136
         repeating, row 0 spaced 32 after the block 3 before from block 16
2        102, 102, 118, 118, 134, 134, 150, 150, 166 (blocks 0 to 8), then
         128 and 144 alternately, row 0 spaced 32 after the block 2 before
         from block 11
=======  ======================================================================

Worst block of each source from an idle start, in cycles:

=========================  =======  =======  =======
Source                     LANES 2  LANES 3  LANES 4
=========================  =======  =======  =======
spaced                     102      102      102
random, row 7 spaced       102      102      102
random, row 0 spaced       116      109      102
spread                     111      103      102
=========================  =======  =======  =======

The random runs with row 7 spaced, made again with a line for each block,
had row 7 of 10,343 of 19,104 blocks at ``LANES`` = 2 and of 3,660 of
19,056 at ``LANES`` = 3 accepted exactly 32 cycles after that of the block
``LANES`` before, so the rule was met with no margin in those blocks.

With the spaced rule at 32 cycles behind a burst of 9 blocks, and no pause,
blocks 9 to 299 took 128 and 144 cycles alternately at ``LANES`` = 2, and
118 at ``LANES`` = 3. At 36 cycles behind a burst of 20, the latency fell
by 4 cycles with each block of a lane, and the lanes' blocks first took
102 cycles at blocks 33 and 40 at ``LANES`` = 2, and at blocks 38, 40 and
45 at ``LANES`` = 3.

Burst and pause, worst block after the pause, in cycles:

=====  =======  =======  =======
Pause  LANES 2  LANES 3  LANES 4
=====  =======  =======  =======
0      144      136      102
16     128      120      102
24     120      112      102
34     110      102      102
42     102      102      102
130    102      102      102
200    102      102      102
=====  =======  =======  =======

Each cycle of pause took one cycle off the worst block, down to 102. The
pause came after block 19 only; run 42 puts it after every block to 62.
Every lane was idle from 127 cycles after block 19's row 7 at ``LANES`` = 2
and 3, and 101 at ``LANES`` = 4, one cycle before that block's row 7 was
presented at ``rec_`` and after its level row 7 left ``lvl_``.

What was not run
----------------

The latencies are those of the runs above, not a bound proven for every
source: the random runs cover 48 sources of 400 blocks at each ``LANES``.
No run held a ready low, read the line store, wrote the ring or committed
a list, and every run used QP 30 and the flat list.
