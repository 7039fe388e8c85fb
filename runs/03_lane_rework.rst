.. ============================================================================
.. 03_lane_rework.rst    Synthesis after the lane buffer rework
.. ============================================================================

Run 03: reworked lane buffers
=============================

The lane was reworked for area without a change of function, latency
budget or throughput (commit 6259d37). The changes and their effect per
lane, from unit synthesis with the team's settings, are listed below.

================================  =================  =================
Unit                              Registers before   Registers after
================================  =================  =================
column pass (one gather)          1,709              658
quantizer (3 stages)              528                294
dequantizer (one multiplier)      479                371
level buffer (10 rows)            2,209              1,318
back half (one butterfly)         3,075              2,300
================================  =================  =================

The whole design then gave the following.

::

   cells 133897
   registers 31468
   area 29671.018
   the clock of 709 ps is missed by 117 ps, by an estimate of the layout

About 27,000 of the cells are inverters behind the flip-flops. The kit's
scan flop has only an inverted output, and every register keeps its source
polarity for the equivalence and register checks. A run with the register
policy relaxed gave 130,392 cells, so the policy stays. A run with
inferred clock gates gave 127,075 cells with 750 more gates, which would
cost more in the clock tree than it saves, so it was not taken.

``LANES`` stays 4, because 3 lanes carry 6 samples per cycle against the 8
that the throughput target needs. The planned size in the specification
is corrected to the measured figure.
