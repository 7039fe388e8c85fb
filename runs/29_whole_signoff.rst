.. ============================================================================
.. 29_whole_signoff.rst    Second whole sign-off of release 2.1
.. ============================================================================

Run 29: second whole sign-off of release 2.1
============================================

Commit 1a9044c, with the spare map recommitted and the V1 corner rule in the
spare routing rounds (run 28), was cloned afresh beside the locked files,
with build/ linked to an empty folder under /var/cache, and ``make signoff
RECORD=1 THREADS=8 ROUTE_THREADS=8 SIGNOFF_CORES=8`` rebuilt every stage and
ran the sign-off command and every project check. CI of the same commit ran
beside it from another fresh clone and passed all 9 of its steps in 25
minutes.

Make rebuilt the 2.0 layout byte for byte (final DEF MD5
a70bec640f9f2aaa363fb2da913ac69f). The spare stage took 4 routing rounds,
given in the following table, and joined the 268 spare flops to 179 leaf
nets.

=====  ==============  =================  =====================
Round  Router markers  V1 corner pairs    Given up
=====  ==============  =================  =====================
1      16              37                 7 sites, 37 flop pins
2      0               5                  5 flop pins
3      0               1                  1 flop pin
4      0               0
=====  ==============  =================  =====================

The run ended in

::

    SIGNOFF FAIL organetto_tq_2p1 (not signed off): 29 passed; failed: slack;
    not applicable: antenna, levels, faults, record

Hold at the fast corner
-----------------------

::

    fail hold/func/FF: -7.3e-05 ns (at least 0), lvl_ready to
    u_lvl_backward.skid_valid$_DFFE_PP_/D; 1 of 86652 endpoints miss

The thin hold path of release 2.0, ``lvl_ready`` into the level port's
backward slice (+1.3 ps in run 25, +1.5 ps in run 28), missed by 0.07 ps.
In run 28 one spare flop of group 127 joined leaf net ``clknet_leaf_13_clk``
at ``skid_data[114]`` of that slice. The V1 corner rule gave that pin up, and
the flop joined ``skid_data[4]`` on ``clknet_leaf_15_clk`` instead, the leaf
net that also clocks ``skid_valid``, which then carried two spare flops. Their
load makes the capture clock later, and the hold path from the port has no
launch clock to move with it. The leaf nets that clock the level port's
backward slice now take no spare flop (``SPARE_CLOCK_KEEP_OFF``).

Every other check passed. The rebuilt views equalled the committed ones,
and the DRC deck found no V1 corner marker in the windows that it drew
(116 of 578; 69,446 markers in rules that stock blocks break too were not
judged). Setup was +7.9 ps at the slow corner, hold +12.2 ps there, power
223.61 mW (0.391 mW of it at the spare flops' clock pins), the static drop
1.00% on VDD and 0.92% on VSS, with 2,278 cells added, none removed or
moved, 313 nets rerouted and no router violation. Every project check
passed but the reach of the spare check, which stands in signoff/pending:
skew 44.5 ps, SLVT 2.09%, the rules, scan shift through all 8 chains,
four-state reset (470 samples, none unknown), equivalence, clock slew, lane
clocks, SRAM gates, the floorplan targets and the lane bench. The run took
68 minutes.
The record that the run wrote was not committed, because the run failed.

Run 30: timing of the fixed layout
----------------------------------

The spare stage was run again in the working checkout with the level
port's leaf nets kept free of spare flops (9 leaf nets), in 4 routing
rounds again, and only the sign-off command's slack check was run on it
(``signoff run signoff/organetto_tq_2p1.toml --only slack``):

::

    figures: period_ns=0.625 setup_slack_ns=0.008135 hold_slack_ns=0.000691
    SIGNOFF PARTIAL organetto_tq_2p1 (not signed off): 1 passed

The worst hold path is again ``lvl_ready`` into ``lvl_forward_valid`` at the
fast corner, as in release 2.0, at +0.7 ps against +1.3 ps there, and setup
is +8.1 ps against +5.7 ps. The spare check (reach as in run 29) and the
floorplan check passed on that layout. No whole sign-off of this layout has been run
yet, so release 2.1 is not signed off.
