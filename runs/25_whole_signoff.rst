.. ============================================================================
.. 25_whole_signoff.rst    Whole sign-off of release 2.0
.. ============================================================================

Run 25: whole sign-off of release 2.0
=====================================

Run 25 rebuilt release 2.0 from nothing and signed it off. A fresh clone of
commit 7bb2742 was made beside the locked files, with build/ linked to an
empty folder under /var/cache, and ran::

    make signoff RECORD=1 THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8

Against run 24 the flow had gained the design-rule repair after the routed
repair's hold buffers, and the equivalence check's rerun of synthesis read
the synthesis libraries. Every stage up to the final database gave the DEF
of the build folder of run 24 byte for byte (the clock tree DEF has the MD5
sum bf2dab5c…, the final DEF a70bec64…), and the routed repair added 10 hold
buffers and resized 3 cells more than in run 24.

Results
-------

The sign-off command gave::

    SIGNOFF PASS organetto_tq_1p6ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every project check passed, in 59 minutes for the whole run. The
record check was not applicable because this run wrote the record, which
was committed as 0e443d7. The main figures are given in the following
table, against run 24.

===================================  =============  =============
Figure                               Run 24         Run 25
===================================  =============  =============
setup, SS, worst                     +7.8 ps        +5.7 ps
hold, FF, worst                      +0.3 ps        +1.3 ps
hold, SS, worst                      +13.9 ps       +11.9 ps
placed cells                         177,888        177,898
SLVT cells                           3,771 (2.12%)  3,771 (2.12%)
power at the workload                223.09 mW      223.09 mW
static drop, VDD and VSS             1.00%, 0.92%   1.00%, 0.92%
``clk`` spread without derates       44.5 ps        44.5 ps
insertion delay, slow corner         295.9 to       295.9 to
                                     340.4 ps       340.4 ps
===================================  =============  =============

The worst setup path runs from ``lvl_ready`` into the enable of the
``lvl_`` data gate, whose clock arrives 127 ps before the mean arrival that
the port budget counts from. The worst fast-corner hold path runs from
``lvl_ready`` into ``lvl_forward_valid``. The output paths of the ``lvl_``
link keep 82.8 ps of their 214 ps.

The other checks read as follows:

- bench: 12 of 12 runs, 8 samples per cycle (12.8 Gsample/s), worst
  latency 102 cycles, 2,118 cycles from reset to ``in_ready``;
- coverage 98.1% of lines and 96.7% of branches; mutants 29 of 30 general
  and 19 of 20 control (specification, section 10.1, for the survivors);
- equivalence of the final netlist: 364 of 364 outputs proved equal, and
  41,333 of 42,675 registers' next states, the rest on 64 random runs of
  20,000 cycles with no difference; the project's equivalence check
  proved the same netlist equal;
- DRC clean of every class beyond a stock block's, with 69,162 markers of
  stock rules not judged; LVS traced; no router violation;
- scan shift through chains 0 to 6 (5,968 flops each, uninverted) and
  chain 7 (639 flops, inverted); four-state reset; lane clocks; SRAM gates;
  floorplan (utilization 0.626 by the check's own count, aspect 0.500, pin
  sides and order, reserved tracks 658 on M6 and 1,298 on M7).

Not checked
-----------

Power and drop rest on the SRAMs' typical-only views and are estimates.
The lock was compared (PASS). The fast-corner and ``ring_clk`` spreads of
the tree were not measured by the project's check, which measures ``clk``
at the slow corner.
