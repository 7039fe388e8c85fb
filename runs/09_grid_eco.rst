.. ============================================================================
.. 09_grid_eco.rst    Reworked power grid and the ECO stage
.. ============================================================================

Run 09: reworked grid and ECO
=============================

The grid of run 08 was reworked as follows, every strap midway between
reserved tracks.

==================  ========  ====================  ==========================
Layer               Width     Pitch per net         Where
==================  ========  ====================  ==========================
M5, core            0.12 um   5.12 um               outside the SRAMs
M5, SRAM            0.12 um   2.048 um              over each SRAM's M4 bars
M8                  0.16 um   2.56 um (was 5.12)    whole core
M9, supply pins     1.6 um    10.24 um (was 20.48)  whole core
==================  ========  ====================  ==========================

Sign-off's power and drop checks on the rebuilt layout (218.6 mW at the
typical corner) gave the following.

::

   PASS  ir   drop/VDD 1.46 %, 10.2 mV; drop/VSS 1.41 %, 9.8 mV

The rebuilt layout missed setup by 4.9 ps at the slow corner on two paths,
lanes 3 and 1, from ``u_back.row_enter`` to the range check's
``e_overflow``, with about 57 ps of clock skew between launch and capture.
Repair at global route had stopped at -8.4 ps. The scan flops that launch
both paths are kept from repair, so the ECO stage on the routed database
sizes them and one inverter by name, then repairs setup and hold at both
corners and reroutes only the touched nets.

===============  ==========  ==========
Figure           before ECO  after ECO
===============  ==========  ==========
setup SS (ps)    -4.9        +0.1
TNS SS (ps)      -5.9        0
hold SS (ps)     +20.7       +26.5
hold FF (ps)     +3.0        +10.0
router DRC       0           0
cells changed    n/a         252 added, 31 resized, 3 moved
===============  ==========  ==========

The rules and skew checks pass on the ECO's layout (skew 34.8 ps). The
sign-off run on this layout is run 10.
