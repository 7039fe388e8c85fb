.. ============================================================================
.. 01_first_synthesis.rst    First synthesis at full size
.. ============================================================================

Run 01: first synthesis
=======================

The first complete RTL (commit 7be70ed) was synthesized at ``LANES`` = 4
with the slow-corner RVT and LVT libraries, every register kept under its
source name and polarity.

::

   cells 218697
   registers 44826
   area 40690.538
   the clock of 709 ps is missed by 110 ps, by an estimate of the layout

The design was 2.6 times the planned 85,000 cells and over the 170,000-cell
ceiling. The lanes held 9,600 registers each, against about 6,000 in the
plan's estimate. The largest items were the level buffer (16 rows, 2,048
bits), two 512-bit gather buffers in the column pass, two inverse
butterflies, a rec buffer of 8 rows that also held the prefetched
prediction, and about 30,000 multiplexers that hold enabled registers.

The lane buffers were reworked (run 03). The area figures of this run come
from the synthesis report alone. Nothing was placed from it but run 02,
which served to bring up the flow.
