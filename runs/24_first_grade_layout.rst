.. ============================================================================
.. 24_first_grade_layout.rst    First layout of the 2.0 RTL, signed off
.. ============================================================================

Run 24: the first layout of the 2.0 RTL
=======================================

The RTL of release 2.0 adds the stages that run 22's table called for
(specification, section 1.7): five stages in the row pass, a hold and an
operand register in the column pass, a fourth quantizer and a fourth
dequantizer stage, a third inverse butterfly stage and a tenth vertical
step, a level buffer of 8 pairs, forward slices at the output pins, a
registered read-port ready and four radix-2 dividers. The RTL of commit
0cd6f4c was taken through the whole flow and signed off with the grade's
configuration and every project check (``make signoff_run
SIGNOFF_CORES=8``).

A first integration put an AND with ``rst_n`` after the flops of the valid
and ready outputs. After the tree, ``rst_n`` to ``lvl_valid`` missed its
235 ps by 23.3 ps, the only failing path of the design besides a 5.1 ps
miss into the enable of the ``lvl_`` data gate. The flops now clear on
``rst_n`` at their own reset pins (specification, section 5.2), and that
run is not recorded further.

Results
-------

Synthesis gave 158,017 cells, 42,424 of them registers, and 33,614 um2 with
the macros, so the core is 327.78 by 163.89 um at 63%. The figures of the
stages are given in the following table (slack in ps, setup at the slow
corner and hold at the worse corner).

===============================  =======  =======  =====  ======  ======
Stage                            WNS      TNS      Hold   SLVT    Router
===============================  =======  =======  =====  ======  ======
placement, after repair          -40.2    -1,558   +18.1  0%      n/a
clock tree, before repair        -74.2    n/a      n/a    0%      n/a
clock tree, after repair         +2.2     0        +5.3   3.0%    n/a
global route and repair          +6.9     0        n/a    n/a     n/a
final, extracted                 +2.1     0        n/a    2.1%    0
routed repair (ECO stage)        +5.5     0        +4.0   2.1%    0
sign-off                         +7.8     0        +0.3   2.12%   0
===============================  =======  =======  =====  ======  ======

Global routing had no overflow (19.7% of the resources used). The timing
table after the tree and its repair lists one failing endpoint,
``lvl_ready`` to ``lvl_forward_valid`` at -1.1 ps, against about 2,200 on
the 1.2 RTL in run 22.

The sign-off command gave ``SIGNOFF FAIL organetto_tq_1p6ghz: 29 passed;
failed: record; not applicable: frozen, antenna, levels, faults`` in 74
minutes with 8 cores. The record failed only because runs/signoff.csv had
no row for the grade. Mutants caught 29 of 30 general and 19 of 20 control
changes, and coverage was 98.1% of lines and 96.7% of branches. The worst
paths by sign-off's own timing are given below.

======  ======  ==========  ============================================
Check   Corner  Slack (ps)  Path
======  ======  ==========  ============================================
setup   SS      +7.8        ``lvl_ready`` to the enable of ``u_lvl_gate``
setup   SS      +13.7       inverse butterfly, stage to stage, lane 1
hold    FF      +0.3        ``lvl_ready`` to ``lvl_forward_valid``
hold    FF      +6.1        dequantizer to the inverse transpose, lane 3
output  SS      +80.7       ``lvl_data[78]`` flop to its pin
======  ======  ==========  ============================================

The output path of each link now starts at a flop at the pins, so the
``lvl_`` outputs have 80.7 ps to spare of their 214 ps, where run 22 read
-44.4 ps through the backward slice's mux.

Of the project checks, the skew (44.5 ps without derates, insertion 295.9
to 340.4 ps), SLVT (2.12%), rules, scan shift (chains 0 to 6 of 5,968 flops,
chain 7 of 639 flops, inverted), four-state reset, clock slew, lane clock,
SRAM gate and floorplan checks passed. The equivalence check failed with no
answer (``INCONCLUSIVE (exit 2)`` after 1,256 s). Its rerun of synthesis,
which gives the hints, had read the SLVT libraries of the layout stages and
built another netlist, so it ran without hints. With the synthesis
libraries named apart (commit e28f2a7) it passed on the same layout in
about two minutes.

Not checked
-----------

The power and drop figures rest on the typical-only SRAM views. The hold
of ``lvl_ready`` at the fast corner reads +4.0 ps in the flow's timing and
+0.3 ps in sign-off's. Hold margins of 3 and 8 ps in the routed repair
added 764 and 4,282 buffers without moving it, because the same net feeds
the gate enable of the worst setup path.
