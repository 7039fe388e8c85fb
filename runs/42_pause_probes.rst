.. ============================================================================
.. 42_pause_probes.rst    Pauses behind a continuous source at fewer lanes
.. ============================================================================

Run 42: pauses behind a continuous source at fewer than four lanes
==================================================================

Specification 3.6 gave the pause at ``in_`` behind a continuous source that
keeps the blocks after it within 120 and 102 cycles as 24 and 42 cycles at
``LANES`` = 2, and 16 and 34 at ``LANES`` = 3. Run 41 measured those
figures with the pause after block 19 only. The probes below put the pause
after every block from 0 to 62, and section 3.6 was corrected from them.
The design was not changed. Every probe ran on the 2.0 RTL with
eco/rtl.patch (main at dbde265).

Set-up
------

A scratch testbench, not committed, drove the ports at ``LANES`` = 2, 3 and
4, built in Verilator 5.046 with the testbench's cell and SRAM models: 625
ps ``clk``, 10 ns ``ring_clk``, QP 30, random pixels, block n in context n
modulo 32, first and lower 0, the flat list built after reset, no ring
access, no line read, no commit, and ``rec_ready`` and ``lvl_ready`` high
throughout. Latency was counted as in specification 3.6. The source offered
a row in every cycle until row 7 of block a was accepted, in cycle t. It
then offered no row until cycle t + p + 1, so that no row was accepted in
the p cycles between, the cycles in which ``in_ready`` would have held row
0 included. From block a + 1 on it offered each block as fast as the
spacing allows: eight rows in consecutive cycles, with row 7 no sooner than
32 cycles after row 7 of the block ``LANES`` before. A run ended when row 7
of block a + 60 reached ``rec_``, and its figure is the worst latency of
blocks a + 1 to a + 60. The bench checked the context of every ``rec_`` row
7 against the order of the blocks accepted, and reported 0 errors in all
19,223 runs; a copy that expected each context one higher reported 61
errors in 61 blocks at ``LANES`` = 2 and at 3. The same run made twice gave
the same output.

The runs were:

- a from 0 to 62 and p from 0 to 90 at ``LANES`` = 2, 3 and 4, with p up
  to 110 for a up to 37 at ``LANES`` = 2 and 3, 18,719 runs;
- late: at the smallest pauses found, after blocks 6, 8, 40 and 41 at
  ``LANES`` = 2 and blocks 12, 15 and 16 at ``LANES`` = 3, a random delay
  of 0 to 4, 16 or 40 cycles before row 0 of every block after the pause,
  12 seeds each, 100 blocks after the pause, 504 runs;
- rows 7: a continuous source of 121 blocks at ``LANES`` = 2 and 3, for the
  cycles between the rows 7 of its blocks.

Results
-------

At every position the worst latency never rose with a longer pause. The
smallest pause, in cycles, after which the blocks that follow took at most
120 and at most 102 cycles, with the latency of the block after which the
pause came:

=======  =============================  =========  =========
LANES    Pause after                    For 120    For 102
=======  =============================  =========  =========
2        blocks 0 and 1, 102 cycles     0          0
2        blocks 2 and 3, 118 cycles     0          32
2        blocks 4 and 5, 134 cycles     30         48
2        blocks 6 and 7, 150 cycles     46         64
2        block 8, 166 cycles            62         80
2        blocks 10 to 62 even, 144      40         58
2        blocks 9 to 61 odd, 128        24         42
3        blocks 0 to 2, 102 cycles      0          0
3        blocks 3 to 5, 110 cycles      0          16
3        blocks 6 to 8, 118 cycles      0          24
3        blocks 9 to 11, 126 cycles     14         32
3        block 12, 134 cycles           22         40
3        block 15 and every third, 136  24         42
3        the other blocks from 13, 128  16         34
4        every block, 102 cycles        0          0
=======  =============================  =========  =========

One cycle less than each figure left a block above the bound: after block 8
at ``LANES`` = 2, a pause of 61 gave 121 cycles and 79 gave 103; after
block 40, 39 gave 121 and 57 gave 103; after block 15 at ``LANES`` = 3, 23
gave 121 and 41 gave 103. So the pauses that hold whichever block of 0 to
62 they follow are 62 and 80 at ``LANES`` = 2, and 24 and 42 at
``LANES`` = 3; from block 9 on at ``LANES`` = 2 they are 40 and 58.

In the continuous source at ``LANES`` = 2, from block 9 on, row 7 of a
block came 24 cycles after that of a block of 144 cycles and 8 after that
of a block of 128, and from block 11 on each row 7 came exactly 32 cycles
after that of the block two before. ``in_ready`` so held row 0 for 16
cycles after each block of 144 and for none after a block of 128. At
``LANES`` = 3, from block 13 on, row 7 came 16 cycles after that of a block
of 136 and 8 after that of a block of 128, a hold of 8 and 0 cycles, and
from block 16 on each row 7 came exactly 32 cycles after that of the block
three before. A pause after a block of 144 at ``LANES`` = 2 moves the next
block past the spacing by the pause less 16 cycles, and the latency of the
blocks after it falls by as much: 24 cycles gave 136, against 120 after a
block of 128.

With the late sources, the worst block after each pause was the same as
without them: 120 and 102 at the pauses for 120 and for 102 in all 504
runs.

What was not run
----------------

The figures are those of the runs above, not a bound proven for every
source: the pause came after blocks 0 to 62 of one continuous source from
an idle start, and the blocks after it came at the spacing or later by the
random delays. No pause after a later block was run; the continuous source
of 121 blocks repeats the cycles between rows 7 of two blocks at
``LANES`` = 2 from block 9 and of three at ``LANES`` = 3 from block 13, and the
figures repeat with them from those blocks to block 62. No run held a ready
low, read the line store, wrote the ring or committed a list, and every run
used QP 30 and the flat list.
