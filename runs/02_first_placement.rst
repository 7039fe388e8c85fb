.. ============================================================================
.. 02_first_placement.rst    Flow brought up on the first netlist
.. ============================================================================

Run 02: first placement
=======================

The floorplan, grid, scan and placement stages were brought up on the
netlist of run 01. The core came to 360.2 by 180.1 um at 0.63 utilization.
44,822 flops were swapped to scan flops and stitched into eight chains.
Global placement took 25 s, repair 18 s and detailed placement 4 s.

::

   worst slack max 18.1
   worst slack min 20.3
   tns max 0.0

The worst path ran inside the quantizer, from ``u_quantizer.shift_tag[1]``
to ``u_quantizer.level_scale[25]`` through 19 cells. The flow was sound,
but the netlist was too large to keep (run 01), so no later stage was run.
