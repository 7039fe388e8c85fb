.. ============================================================================
.. 23_slvt_only.rst    Release 1.2 RTL at 625 ps with SLVT swaps
.. ============================================================================

Run 23: the release 1.2 RTL at 625 ps with SLVT on late paths
=============================================================

Run 22 measured the release 1.2 RTL at 625 ps with the layout stages held
to RVT and LVT cells. Before the RTL changes landed, the same netlist (commit
3367db3) was taken through the flow of commit 8619fb6, which gives the
cells of paths within 5 ps of failing the SLVT flavour of their size after
each setup repair (specification, section 8.4). The run shows how far the
layout alone reaches, and it was signed off with the grade's configuration
to find the sign-off items that the flow's own timing does not show.

Results
-------

The figures of the stages are given in the following table (slack in ps,
setup at the slow corner, hold at the worse corner).

==============================  =======  =======  =====  ========  ======
Stage                           WNS      TNS      Hold   SLVT      Router
==============================  =======  =======  =====  ========  ======
clock tree and repair           -18.4    -80      +1.0   9.3%      n/a
global route and repair         -5.5     -62      +10.0  6.6%      n/a
final, extracted                -3.3     -3       +0.8   6.6%      0
routed repair (ECO stage)       +0.4     0        +8.5   6.7%      0
sign-off                        +7.2     0        +8.2   n/a       0
==============================  =======  =======  =====  ========  ======

The sign-off command gave ``SIGNOFF FAIL organetto_tq_1p6ghz: 27 passed;
failed: electrical, rebuilt, record`` in 45 minutes with 8 cores. Slack
passed in both modes at every corner, port budgets included, with +7.19 ps
of setup and +8.22 ps of hold at the fast corner. The static drop was
1.21%, and the power at the workload 215.28 mW, of which 120.16 mW are the
SRAMs (estimates, typical-only views). The three failures were:

- ``slew/func/SS``: ``1 pins over; worst hold105188/Y 0.4584 ns (at most
  0.32)``, the same in shift mode. The routed repair had put a BUFx2 hold
  buffer on a write-mask net that reaches six pins of a lane's inverse
  transpose SRAM.
- ``rebuilt``: no views of the grade were committed yet.
- ``record``: runs/signoff.csv has no row for the grade.

Decision
--------

The layout closes the grade on the 1.2 RTL with about 7% of cells in SLVT,
but with no margin: 0.4 ps in the flow's own timing after the routed
repair. The RTL stages of run 22's decisions go ahead, to leave margin for
the tree and the routes, and because the ``lvl_`` outputs must leave flops
(finding 23 of the review, section 5 of the review table). The slew miss
is a fault of the repair order in the ECO stage, which sizes nothing after
its hold buffers.

Not checked
-----------

The project's own checks were not run on this layout, and no views were
built from it.
