.. ============================================================================
.. runs.rst    Table of implementation runs
.. ============================================================================

Runs
====

Every run of the flow that decided something is listed below, with its
record beside this file. Slack is at the slow corner with 5% derate and
21 ps setup uncertainty, in ps. Hold before the clock tree uses ideal
clocks. Area is the synthesized cell area plus the macros.

===  ==========================  ============  =======  =======  ======  ========  =====  ================  ========
Run  Purpose                     Stage         WNS      TNS      Hold    Overflow  DRC    Cells             Area um2
===  ==========================  ============  =======  =======  ======  ========  =====  ================  ========
01   first synthesis             synthesis     -110     n/a      n/a     n/a       n/a    218,697           40,690
02   first placement             detail place  +18.1    0        +20.3   n/a       n/a    217,650           40,658
03   reworked lane buffers       synthesis     -117     n/a      n/a     n/a       n/a    133,897           29,671
04   placement of run 03         detail place  +12.6    0        -6.3    n/a       n/a    142,134 placed    29,671
05   first routed layout         final         -9.1     -24.9    -0.8    0         0      160,899 placed    n/a
06   range rule, grid, ports     final         -8.8     -83.3    +7.8    0         0      163,786 placed    31,303
07   port paths, rules, skew     final         +1.5     0        +2.6    0         0      143,676 synth     35,639
08   whole sign-off on run 07    sign-off      +4.8     0        +3.3    0         0      143,660 synth     25,602
09   grid rework, ECO            ECO           +0.1     0        +10.0   0         0      143,676 synth     35,806
10   sign-off on run 09          sign-off      +1.2     0        +7.7    0         0      143,676 synth     n/a
11   scan-flop sizing, ECO       ECO           +7.4     0        +8.2    0         0      143,676 synth     35,429
12   whole sign-off, new grid    sign-off      +15.1    0        +7.4    0         0      143,657 synth     25,784
13   release run on run 12       sign-off      +15.1    0        +7.4    0         0      143,657 synth     25,784
14   power baseline of 1.0       analysis      n/a      n/a      n/a     n/a       n/a    n/a               n/a
15   first 1.1 layout, gates     sign-off      +12.9    0        +8.9    0         0      143,032 synth     25,701
16   whole sign-off of 1.1       sign-off      +12.9    0        +8.9    0         0      143,013 synth     25,701
17   release run on run 16       sign-off      +12.9    0        +8.9    0         0      143,013 synth     25,701
18   ECO trials of release 1.2   ECO           +4.2     n/a      +2.8    n/a       n/a    6,122 added       n/a
19   ECO layout of release 1.2   ECO           +5.0     0        +6.0    n/a       0      145,627 synth     n/a
20   whole sign-off of 1.2       sign-off      +8.7     0        +5.8    0         0      144,967 synth     25,789
21   release run on run 20       sign-off      +8.7     0        +5.8    0         0      144,967 synth     25,789
22   1.2 RTL at 625 ps           clock tree    -54.4    -27,236  +0.8    n/a       n/a    148,318 synth     31,465
23   run 22 with SLVT swaps      sign-off      +7.2     0        +8.2    0         0      148,299 synth     26,444
24   first 2.0 layout            sign-off      +7.8     0        +0.3    0         0      158,017 synth     29,151
25   whole sign-off of 2.0       sign-off      +5.7     0        +1.3    0         0      158,017 synth     29,152
26   release run on run 25       sign-off      +5.7     0        +1.3    0         0      158,017 synth     29,152
27   spare stage trials          spares        +4.3     0        +4.4    0         0      180,176 placed    n/a
28   first whole 2.1 sign-off    sign-off      +5.6     0        +1.5    0         2      158,017 synth     29,431
29   whole 2.1 sign-off          sign-off      +7.9     0        -0.1    0         0      158,017 synth     29,431
30   level leaf nets kept free   slack only    +8.1     0        +0.7    0         n/a    158,017 synth     n/a
31   whole 2.1 sign-off          sign-off      +8.1     0        +0.7    0         0      158,017 synth     29,431
32   release run on run 31       sign-off      +8.1     0        +0.7    0         0      158,017 synth     29,431
33   2.0 in the 2.1 checkout     sign-off      +5.7     0        +1.3    0         0      158,017 synth     29,152
34   ring ECO on the 2.1 layout  sign-off      +7.9     0        +0.7    0         0      158,020 synth     n/a
35   whole 2.2 sign-off          sign-off      +7.9     0        +0.7    0         0      158,001 synth     29,431
36   release run on run 35       sign-off      +7.9     0        +0.7    0         0      158,001 synth     29,431
37   port probes of 2.2          bench         n/a      n/a      n/a     n/a       n/a    n/a               n/a
38   open-item checks of 2.2     checks        n/a      n/a      n/a     n/a       n/a    n/a               n/a
39   2.1 in the 2.2 checkout     sign-off      +8.1     0        +0.7    0         0      158,017 synth     29,431
40   2.0 in the 2.2 checkout     sign-off      +5.7     0        +1.3    0         0      158,017 synth     29,152
41   latency below four lanes    bench         n/a      n/a      n/a     n/a       n/a    n/a               n/a
42   pauses below four lanes     bench         n/a      n/a      n/a     n/a       n/a    n/a               n/a
===  ==========================  ============  =======  =======  ======  ========  =====  ================  ========

The synthesis WNS is the synthesis tool's own layout estimate, which
includes port buffers and a clock-tree allowance, so it reads worse than
the placed figure. From run 05 on, hold is the worse of the slow and fast
corners with the clock tree built, and DRC is the router's count. The area
of runs 05 to 07, 09 and 11 is the flow's design area after repair (cells, taps
and buffers, without fill); those of runs 08, 12, 13 and 15 to 17 are sign-off's cell area,
which leaves out taps.

Runs 18 to 20 are the functional ECO of release 1.2 on the release 1.1
final database. Run 18 gives the best of its trials (f), by the repair
stage's timing on extracted wires, and the cells that trial added. Run 19
gives the flow's timing of the ECO layout after its repair, and the
synthesis of the patched RTL. Runs 20 and 21 give sign-off's figures, and
the area is sign-off's cell area.

Runs 22 to 26 are the 1.6 GHz grade of release 2.0, at 625 ps. Run 22 is
the release 1.2 RTL measured after the clock tree with RVT and LVT cells,
and its area is the synthesized cells and macros. Run 23 takes the same
netlist through the flow with SLVT on late paths, run 24 is the first
layout of the 2.0 RTL, run 25 its whole sign-off from a fresh clone and
run 26 the release run on that layout.
Their area is sign-off's cell area.

Runs 27 to 32 are release 2.1, the 2.0 layout with spare groups. Run 27
gives the flow's own timing of the stage's first layout, on extracted
wires, and its placed cells. Runs 28, 29, 31 and 32 give sign-off's
figures, with the DRC markers of the sampled windows, and the area is
sign-off's cell area. Run 30 is sign-off's slack check alone on the layout
that followed run 29, and runs 31 and 32 the whole sign-off and the release
run of that layout. Run 33 signs off the 2.0 layout with the 2.0
configuration in the checkout of run 31.

Runs from 34 on are release 2.2, the ring refusal made in metal on the 2.1
layout. Run 34 is the first layout of the ECO stage, judged by the sign-off
command's timing, ``frozen``, equivalence and functional checks and by the
project checks. Its cells are the synthesized cells of the patched RTL as
synthesis counts them, which sign-off compares the layout with, and DRC is
the router's count. Run 35 is the whole sign-off of release 2.2 from a
fresh clone, with sign-off's count of the same netlist and its cell area,
and run 36 the release run on that layout. Run 37 probes the RTL of release 2.2 at its
ports and in the model for the statements of the documents, and builds no
layout. Run 38 rebuilds the 2.2 layout byte for byte and runs the spare
check and the slack gate on it against the rows of signoff/pending. Runs 39
and 40 sign off the 2.1 and 2.0 configurations whole in that checkout. Run
41 measures the latency of the 2.2 RTL at its ports at ``LANES`` = 2, 3
and 4 for the condition of specification 3.6, and builds no layout. Run
42 measures at its ports the pause at ``in_`` behind a continuous source
that brings the latency back within the bound, after every block to 62, and
builds no layout.
