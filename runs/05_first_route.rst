.. ============================================================================
.. 05_first_route.rst    First clock tree, routing and partial sign-off
.. ============================================================================

Run 05: first routed layout
===========================

The placed design of run 04 (commit 6259d37) went through the clock tree,
repair at the slow and fast corners, global and detailed routing, fill and
the GDS. Global routing left no overflow (19.5% of the resources), and
detailed routing left no violation. Setup was judged after extraction at
the slow corner with 5% derates, hold at both corners.

=======================  ==========  =========  =============
Stage                    WNS (ps)    TNS (ps)   Hold SS / FF
=======================  ==========  =========  =============
tree, before repair      -37.1       n/a        n/a
tree, repaired           -15.1       -132       n/a
global route, repaired   -16.1       -342       n/a
final, extracted         -9.1        -24.9      +19.3 / -0.8
=======================  ==========  =========  =============

The sign-off command, run on this layout for placement, macros, grid,
electrical, slack, routing, clocks and the constraint checks, passed all
but three of them.

::

   FAIL  grid         fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
   FAIL  electrical   port_buffers: 333 ports meet logic with no buffer or pad between
   FAIL  slack        setup/func/SS: -0.012723 ns, in_valid to u_in_forward.out_data[130]$_DFFE_PP_/D;
                      21 of 64708 endpoints miss, by 0.1019 ns in all
                      hold/func/FF: -0.000434 ns, ... u_dequantizer.coef_value[9] to
                      u_back.u_transpose.u_store.u_macro/wdata_in[25]

The M9 straps were made the block's supply pins, every switching port got a
buffer, and the hold margin after global route was raised from 2 to 5 ps
(run 06). The setup misses were all port paths: ``in_valid`` and
``lvl_ready`` each reached over 100 flop enables through the link slices.
