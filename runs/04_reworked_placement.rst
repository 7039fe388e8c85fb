.. ============================================================================
.. 04_reworked_placement.rst    Placement of the reworked netlist
.. ============================================================================

Run 04: placement of run 03
===========================

``make synth floorplan place picture check_floorplan`` took 1 minute 29 s.
The core is 308.0 by 153.9 um, aspect 0.500, at 0.626 utilization, and
detailed placement ends at 70% with repair buffers. All 15 floorplan
targets pass.

::

   floorplan: cells 20039.4 um2, macros 9831.4 um2, core 307.962 x 153.900 um
   worst slack max 12.6
   worst slack min -6.3
   tns max 0.0

The worst setup path again runs inside the quantizer, from
``u_quantizer.sum_tag[1]`` through a fan-out of 13 to
``u_quantizer.level_scale[26]``, with 15 ps to spare before detailed
placement. Hold is judged only after the clock tree, where hold repair
runs at both corners, so the -6.3 ps with ideal clocks decides nothing.
Placed timing is within the 35 ps that this stage allows.
