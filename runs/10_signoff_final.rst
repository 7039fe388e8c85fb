.. ============================================================================
.. 10_signoff_final.rst    Sign-off run on the final layout of run 09
.. ============================================================================

Run 10: sign-off on the final layout
====================================

The sign-off command ran on the layout, GDS and netlists of run 09 (the
reworked grid and the ECO) with every check but coverage and mutants, which
read only the RTL and passed in run 08 and in CI on the same RTL, and the
record, whose figures file is not yet written. It used three cores and
took 80 minutes.

::

   PASS  lock, size, design, bench, placement, structure, grid, lvs
   PASS  crossings    6 of 6
   PASS  equiv, rtl   scan_en held at 0, scan outputs not compared
   PASS  macros, electrical, parasitics, corners
   PASS  slack        42 of 42 items passed
   PASS  power        218.6 mW at the typical corner
   PASS  routing, exceptions, constrained, clocks, sdc, drc, goals
   PASS  gatesim      24 of 24 items passed
   FAIL  ir           pending/drop/VDD: nothing fails under the pending row
                      organetto_tq:ir:drop/VDD: remove the row (and VSS alike)
   figures: setup_slack_ns=0.001214 hold_slack_ns=0.007672 power_mw=218.63
            throughput_gsample_per_s=11.283 synth_cells=1.4366e+05
   SIGNOFF FAIL organetto_tq (not signed off): 25 passed; failed: ir;
   not run: coverage, mutants, frozen, rebuilt, levels, faults, record

Sign-off's worst slack, by mode and corner, is given below in ps.

=======  =====  =======  =====
Mode     Check  SS       FF
=======  =====  =======  =====
func     setup  +1.2     +154.2
func     hold   +29.1    +7.7
shift    hold   +29.1    +7.7
=======  =====  =======  =====

The drop is 1.46% (10.2 mV) on VDD and 1.41% (9.8 mV) on VSS, fed over the
30 and 31 M9 pin shapes. The only failure of the drop check is the pending
list's own: its two rows for the drop of run 08 no longer cover a failure,
so they were removed.
