.. ============================================================================
.. 38_open_item_checks.rst    Spare check and slack gate against their rows
.. ============================================================================

Run 38: the spare check and the slack gate against the open items
=================================================================

The spare check let its reach misses stand whenever some row of
signoff/pending began with ``check_spares``, whatever the figures, and it
counted a type with no unused spare left as one more reach miss. The layout
gate of CI let any negative slack pass under a bare ``organetto_tq:slack``
row. A layout whose reach had grown to 100 um, or that had used the last
spare of a type, would have passed both.

Change
------

The ``check_spares`` row became one row for each type, with the farthest
distance and the count of cells beyond 30 um. The check fails on a type
with no unused spare, on a miss that no row names, on a figure worse than
its row, on a row of a type that meets the reach, and on a row that it
cannot read. The slack gate (scripts/slack_gate.py, ``make slack_gate``)
reads the corner sections of the repair, spare and ring stages, and a slack
row must give the worst slack that may stand. The gate fails on a worse
slack, on a row that it cannot read, on a row under which nothing fails and
on a missing corner section.

Runs
----

The flow was rebuilt from a clean build folder at main 5e8a2f6 with
``make ... ring_gds THREADS=8 ROUTE_THREADS=8``. The 2.0, 2.1 and 2.2 DEFs
came out byte for byte as in run 35 (a70bec64…, f7f4561d…, 04d7d4ac…). On
the 2.2 layout the check and the gate gave the following lines.

.. code-block:: text

    PASS  listed reach aoi21           39.5 um and 276 cells beyond 30 um, against the row's 39.5 um and 276
    PASS  listed reach inv             30.4 um and 2 cells beyond 30 um, against the row's 30.4 um and 2
    PASS  listed reach oai21           40.1 um and 387 cells beyond 30 um, against the row's 40.1 um and 387
    PASS  listed reach sdff            42.8 um and 444 cells beyond 30 um, against the row's 42.8 um and 444
    check_spares: OPEN, reach aoi21, reach inv, reach oai21, reach sdff within the figures of signoff/pending; every other target met
    slack_gate: PASS, worst slack 4 ps

Each self-test case failed as it should, as given in the following table.

====================================================  ===================================================
Damaged input                                         Result
====================================================  ===================================================
SDFHx1 row at 42.7 um                                 FAIL listed reach sdff
OAI21x1 row with 300 cells                            FAIL listed reach oai21
INVx1 row removed                                     FAIL of reach inv
row for NAND2x1, whose reach is met                   FAIL listed reach nand2, the row must go
row without figures                                   FAIL, cannot read the row
change list taking every NAND2x1                      FAIL spares left nand2, 0 unused
repair log with a slow setup slack of -5.0 ps         FAIL unlisted, FAIL under a -3.0 ps row, FAIL under
                                                      a row without a figure, OPEN under a -6.0 ps row
the layout's own logs under a -6.0 ps row             FAIL, the row stands under nothing
repair log without its fast hold section              FAIL, no slack read for eco fast min
====================================================  ===================================================

Nothing in the layout changed. The whole sign-off was not run again for
this change.
