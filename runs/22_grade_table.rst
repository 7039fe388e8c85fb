.. ============================================================================
.. 22_grade_table.rst    Release 1.2 RTL placed at 625 ps
.. ============================================================================

Run 22: the release 1.2 RTL at 625 ps
=====================================

The 1.6 GHz grade starts from a measurement of the release 1.2 RTL at the
new clock. The RTL of commit 3367db3 (the 1.1 RTL with the rounding patch
folded in) was synthesized with the main clock at 625 ps, the core was
sized from the synthesized area at 63% and 2:1, and the flow of release 1.1
ran through placement, scan swap and stitch, the clock tree and the repair
at both corners, with the layout stages limited to the RVT and LVT
flavours, as in release 1.1. The timing table below was taken from the
database after the tree and its repair, at the slow corner with propagated
clocks, OCV and uncertainty, by ``make timing_table``.

Synthesis and outline
---------------------

Synthesis gave 148,318 cells, 35,079 of them registers, and 31,465.4 um2 of
cells and macros (21,833.8 um2 of cells and 9,831.4 um2 of SRAM), against
the grade's ceiling of 170,000 cells. At 63% and 2:1 that is a core of
316.98 by 158.49 um (587 rows). Release 1.2 gave 144,967 cells at 709 ps on a
core of 314.28 by 157.14 um.

Timing after the tree
---------------------

The figures of the stages are given in the following table (slack in ps at
the slow corner for setup and the worse corner for hold).

===========================  ========  ==========  ========  ==========
Stage                        WNS       TNS         Hold      Cells
===========================  ========  ==========  ========  ==========
placement, after repair      -25.6     -1,681      +22.4     n/a
clock tree, before repair    -61.5     -36,106     -47.6     n/a
clock tree, after repair     -54.4     -27,236     +0.8      165,493
===========================  ========  ==========  ========  ==========

The tree of ``clk`` has an insertion delay of 316 to 335 ps and a skew of
47.8 ps by the timer. Its launch-to-capture skew costs the worst paths 30
ps against placement, as finding 24 of the plan's review expected.

The failing endpoints of ``clk`` after the repair are listed by unit in the
following table, with the four lanes counted together. The delay is that
of the unit's worst path from the launching register's output to the
endpoint, against a budget of 426 ps into a flop and 380 ps into an SRAM
input or a gate enable (specification, section 1.7).

=========================================  =====  ======  =====  =====  ======  ==========================
Unit                                       Count  Worst   Depth  Delay  Kind    Worst path starts in
=========================================  =====  ======  =====  =====  ======  ==========================
lane row pass (``u_row``)                  261    -49.4   19     511.0  flop    input buffer count
lane vertical pass                         706    -48.9   20     537.8  flop    ``row_enter``
lane quantizer                             358    -46.6   20     512.1  flop    ``block_mod``
output ports                               147    -44.4   7      164.7  port    ``lvl_`` backward slice
lane dequantizer                           342    -37.4   18     511.6  flop    ``block_shift``
lane column pass                           312    -34.1   15     506.9  flop    gather differences
lane reconstructed-row buffer              60     -21.1   14     469.4  flop    ``range_overflow``
lane inverse half, range flag              8      -19.0   18     512.0  flop    butterfly stage e
table builder, even divider                2      -17.5   16     498.0  flop    divider shift
lane forward transpose, write data         4      -13.6   12     442.0  SRAM    row pass second value
line store, slot free                      1      -13.5   7      229.4  flop    ``nbr_req_valid``
table builder, odd divider                 3      -12.2   16     457.1  flop    divisor triple
``lvl_`` backward slice                    1      -9.8    5      139.0  flop    ``lvl_ready``
lane inverse transpose, read gate          1      -2.8    11     382.8  gate    ``coef_valid``
lane multiplier table, address             2      -0.2    7      381.3  SRAM    ``table_write_held``
=========================================  =====  ======  =====  =====  ======  ==========================

Decisions
---------

Every unit whose worst path is more than about 20 ps over is given a
stage at its cause: the row pass input, the column pass's second stage,
the quantizer's scale, the dequantizer's reduction, and the range flags of
the inverse butterfly together with the residual mask behind them. The
output ports become one flop through their port buffers (finding 23), the
input of the read port drives one flop, and the table builder's divider
step is shortened within its word count. The smaller misses into SRAM
inputs and gate enables are moved a cycle earlier where the enable allows
it. The layout stages may from now on give cells of late paths the SLVT
flavour of their size, after each setup repair, within the limit of 25% of
cells.

Not checked
-----------

The table rests on placement estimates of the wires, and the routed
layout may differ by 20 to 45 ps. Hold was repaired but not examined by
unit. The SRAM views are typical-only, so the figures at SRAM pins are
estimates.
