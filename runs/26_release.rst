.. ============================================================================
.. 26_release.rst    Release run of release 2.0
.. ============================================================================

Run 26: release run of release 2.0
==================================

Run 26 applied the release bars to the layout of run 25. In the clone of
run 25, beside the locked files, the record of run 25 was pulled in (commit
0e443d7) and::

    make signoff_run RELEASE=1 SIGNOFF_CORES=8

ran the sign-off command and every project check on the layout as it stood.
No stage ran again: make found every stamp equal and printed no changed
input, where run 21 had rebuilt both layouts of release 1.2 from file dates
alone.

Results
-------

The sign-off command gave::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS organetto_tq_1p6ghz: 30 passed; not applicable: frozen, antenna, levels, faults

and every project check passed (skew 44.5 ps, SLVT 2.12%, rules, scan
shift, four-state reset, equivalence, clock slew, lane clocks, SRAM gates,
floorplan), in 50 minutes with 8 cores. Every figure equals that of run
25.

The worst paths of each mode and corner, timed on the sign-off layout by
``make worst_paths``, are in runs/26_worst_paths.rst. The worst setup path
at the slow corner has +5.7 ps, from ``lvl_ready`` into the enable of the
``lvl_`` data gate, and the worst hold path at the fast corner +1.3 ps, from
``lvl_ready`` into ``lvl_forward_valid``. Sign-off's worst output path has
+82.8 ps, from the flop of ``lvl_data[78]`` to its pin.

The worst output path of each ``clk`` link, by the flow's own timer on the
final layout and extracted wires at the slow corner, is given in the
following table. That timer reads the ``lvl_`` outputs about 43 ps lower
than sign-off does; the cause was not examined.

=================  ==========  =========
Outputs            Setup (ps)  Hold (ps)
=================  ==========  =========
``in_ready``       +105.3      +96.2
``rec_valid``      +106.3      +94.2
``rec_data``       +93.4       +72.3
``nbr_req_ready``  +129.3      +78.8
``nbr_rsp_valid``  +77.5       +102.5
``nbr_rsp_data``   +50.3       +56.4
``nbr_rsp_ctx``    +62.2       +80.8
``lvl_valid``      +61.0       +53.7
``lvl_data``       +39.8       +42.7
=================  ==========  =========

Not checked
-----------

The power and drop figures of run 25 rest on the typical-only SRAM views.
The hold of ``lvl_ready`` has no margin of the block's own (integration
notes, section 1.3).
