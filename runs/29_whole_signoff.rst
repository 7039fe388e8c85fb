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

    @@VERDICT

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

@@REST
