.. ============================================================================
.. 19_eco_layout.rst    ECO layout of release 1.2 and its checks
.. ============================================================================

Run 19: ECO layout of release 1.2
=================================

This run built the layout of release 1.2 with the ECO stages of commit
8061178 (``make rounding_sources rounding_synth rounding_eco rounding_repair
rounding_gds``) on the release 1.1 final database, and judged it with the
sign-off command's checks one group at a time and with every project check.
A second build from a fresh clone gave the same final DEF (MD5 sum
ea2f37e28988c50d1e9d51d5fc200565), the same patched netlist and the same
three hand-off views, so the frozen table that lists the ECO's exceptions
holds for any rebuild.

ECO stage
---------

Synthesis of the patched RTL gave 145,627 cells with 35,395 registers, 119
of its 127 operators built as the release 1.1 run built them. The stage log
reads as follows::

   rounding_eco: 4277 gates of the cones of 152 registers taken out
   eco_graft: 536 registers change or are new, 5928 cells copied, 361 register inputs rewired
   rounding_eco: 1288 gates without a load swept
   rounding_eco: 227 new loads of kept registers moved to their repair buffers
   rounding_eco: new cells placed in groups of 4020, 420, 900, 588
   rounding_eco: 175 new flops on 65 leaf nets
   rounding_eco: new flops stitched, 1 scan inverters
   rounding_eco: 5929 cells added
   rounding_eco: 5565 cells removed
   rounding_eco: 0 cells moved

The 361 rewired inputs are the D pins of the 152 slice-0 registers of 1.1,
the 168 stage-2 sum registers, the error flag and the 40 bits of the ring
answer. The 5,928 copied cells are the new cones of these registers and of
the 175 new flops, with each gate whose structure the layout already holds
taken from the layout. The four placement groups are the slice-0 cones, the
offset registers with their fan-in, the stage-2 sums and the rest. No leaf
net took more than 4 new flops. The new flops joined the chains in 25 pairs
on ``clk``, 15 pairs behind each lane's clock gate and 2 pairs and one flop
with a scan-path inverter on ``ring_clk``.

The repair stage added 104 hold buffers, moved 15 of the ECO's own cells,
moved no kept cell, and gave 2,134 cells of late paths the SLVT flavour of
their size (2,123 SLVT cells in the layout, 1.3%). The router reported no
violation in either stage. By the flow's timing the layout ends at +5.0 ps
of setup at the slow corner and +6.0 ps of hold at the fast corner.

Sign-off checks
---------------

The sign-off command ran these checks on the layout, in four runs with
three or four cores::

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       15 of 15 items passed
   PASS  crossings    6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 5565 changes
           note: clock_tree: frozen.except allows 175 changes
   PASS  lvs          7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
           note: 62803 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed, 98 s
   PASS  rtl          7 of 7 items passed, 1140 s
   PASS  lock, design, bench (16 of 16), coverage, mutants (2 of 2)

The one surviving mutant is the lane gate enable stuck at 1, as in releases
1.0 and 1.1.

Project checks
--------------

Every project check passed on the ECO layout, and every self-test failed its
damaged input. The release 1.1 testbench passed its 12 runs on the patched
RTL and failed all 12 with the offset of R = 16 forced in its self-test. The
equivalence of the ECO netlist with the patched RTL was proved in 82 s. The
spread of ``clk`` without the derates is 50.1 ps over 34,469 sinks (release
1.1: 49.9 ps). The chains shift through, each with an even count of
inverting cells, and are given in the following table.

Correction: this record first gave a spread of 49.8 ps and chains 1 to 3
of 4,944, 4,998 and 4,906 flops. The spread was read from a skew check of
an earlier build of the ECO in this run, and the chain lengths do not match
the scan check of the final DEF named above. The figures now given are
those of that DEF, as the skew and scan checks of run 20 measured them on
the same file.

=======  ============  =============  =============
Chain    Clock         Release 1.2    Release 1.1
=======  ============  =============  =============
0        ``clk``       4,896          4,896
1        ``clk``       4,942          4,896
2        ``clk``       5,004          4,896
3        ``clk``       4,902          4,896
4        ``clk``       4,896          4,896
5        ``clk``       4,896          4,896
6        ``clk``       4,900          4,890
7        ``ring_clk``  639            634
=======  ============  =============  =============

Not run
-------

Slack, power, drop, clocks and the record were not judged on this layout in
this run. They are judged in the whole sign-off run of release 1.2 (run 20).
