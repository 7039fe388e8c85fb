.. ============================================================================
.. 27_spare_stage.rst    Spare groups on the 2.0 layout, the stage's rounds
.. ============================================================================

Run 27: spare groups on the 2.0 layout
======================================

Release 2.1 adds spare groups to the routed 2.0 layout of run 25, whose
final DEF make rebuilds byte for byte (MD5 a70bec64...). This record covers
the trials that shaped the spare stage (specification, section 6.11), run
on the 2.0 database of run 25 in a build folder beside the checkout, and the
stage's layout at commit 8b80053, on which the project checks and part of
the sign-off command were run. The whole sign-off is run 28.

Placement
---------

The first trial created each group at its grid anchor and let the detailed
placer legalize the new cells with every 2.0 cell locked. 1,903 of 2,176
cells landed within 5 um of their anchors, but 486 moved over 12 rows, and
the scan flops of the groups near the lane SRAMs moved up to 60.8 um,
because the placer found no free run of 25 sites nearer.

The 2.0 layout is filled wall to wall, so the fill marks every free site.
Less the site beside each cell with six or more signal pins, 23% of the
sites are free, but 10% or less inside the lanes, in short runs. The least
reach that the 2.0 fill allows for a cell of each width, from every placed
cell to the nearest run that fits it, is given in the following table.

=====================  ======  ===============  ================
Width                  Sites   Least reach      Cells beyond 30 um
=====================  ======  ===============  ================
SDFHx1                 25      40.0 um          367
XOR2x1, XNOR2x1        12      32.3 um          27
AOI22x1, OAI22x1       10      30.5 um          7
AOI21x1, OAI21x1       8       22.6 um          0
BUFx4                  7       20.2 um          0
NAND2x1, NOR2x1        6       20.2 um          0
INVx1, TIELOx1         3       10.9 um          0
=====================  ======  ===============  ================

The cells beyond 30 um all lie at the feet of the channels between the lane
SRAMs of lanes 2 and 3, full of the hold buffers of the SRAM inputs. The
widest gates of the group were therefore taken as their half-drive cells
(XOR2xp5 and XNOR2xp5 at 9 sites, AOI22xp5 and OAI22xp5 at 6), and the scan
flop reach was left to the figure that the fill allows.

The stage now plans the sites itself (flow/spare_plan.py). Four attempts
set the reach. Each is described in the following list and measured in the
table after it, by the farthest cell from a spare of the type (um).

1. Each cell of a group on the free run nearest its anchor, and one group
   added at each cell left beyond 30 um.
2. As 1, with the added groups placed before the grid groups, in passes,
   and no second group within 15 um of a cell given one in a pass.
3. As 2, with the free runs of dense regions kept from the grid groups for
   the added groups.
4. As 2, with the pin-access rule below, and a spare of a wider type near a
   cell out of reach giving up its run (the stage, commit 9bf7e88).

=======  ======  ========  =======  =======  ============
Attempt  Groups  SDFHx1    OAI21x1  NAND2x1  Other types
=======  ======  ========  =======  =======  ============
1        496     40.1      33.8     30.5     up to 33.8
2        134     40.0      31.5     30.5     up to 29.6
3        135     40.1      32.0     30.7     up to 31.5
4        134     42.8      31.6     21.4     up to 29.9
=======  ======  ========  =======  =======  ============

In attempt 1, one group for each cell beyond the reach added 368 groups
and 6,256 cells, over the goal of 3,000. Placing the groups for reach before the grid
groups, each pass, and keeping a group from the cells within 15 um of one
just added, needed 6 groups. Reserving the free runs of dense regions for
those groups left the grid groups farther from their cells and was worse.
The pin-access rule below costs the scan flop 2.8 um, because it forbids
sites under M2 wires of 2.0. The swap brought the NAND2 within 30 um, and
found no wider spare that could give the OAI21 its run.

Routing
-------

The router moves wires that it was not asked to route, so the new nets are
routed in a scratch copy in which every routed 2.0 net is a special net
(flow/spare_route.tcl). On the first plan, 30 pins had no access point, in
groups placed under M2 wires of 2.0 nets. The plan then takes a site only
where each signal pin has a point on an M2 track free of other nets' M2
within the spacing and 90 nm of track, after which no pin lacked access.
The scan flop's own M2 met 2.0 wires at 98 places (shorts, line-end and
corner spacing), and its M2 must now clear every wire by the 36 nm line-end
keep-out. A check that also cleared line ends on the tracks beside every
wire left no site for a scan flop anywhere and was dropped.

The remaining markers are taken round by round: each names a spare, or the
spare of its net nearest the marker, whose neighbourhood that cell type
gives up in the next plan. Giving up a single site moved one flop by one
site a round, against the same SRAM pin, and a neighbourhood of 2 rows and
20 sites cleared it.

===================================  =========  ==================================
Round                                Markers    Kind
===================================  =========  ==================================
1                                    16         line-end and corner spacing of
                                                scan flop M2, one M3 short of a
                                                clock join
2                                    0
===================================  =========  ==================================

In the scratch copy the leaf net's via on a joined flop's clock pin reads
as a short, a spacing and a small area against the join (about 690
markers), which the layout does not have, since both are one net there.

Layout
------

The layout of commit 8b80053 has 134 groups and 2,278 new cells (2,144
spares and 134 tie cells), with 268 spare flops on 180 leaf nets. The
flow's own timing of it, on extracted wires, is given in the following
table beside that of the 2.0 layout of run 25 (ps).

=================  ==========  ==========
Item               2.0         2.1
=================  ==========  ==========
setup, SS          +5.5        +4.3
hold, SS           +21.2       +21.0
hold, FF           +4.0        +4.4
=================  ==========  ==========

Every project check that reads the layout passed on it except the reach of
the spare check: skew 44.5 ps over 42,079 sinks, the technology rules with
the new nets, scan shift through all 8 chains (SCAN SHIFT PASS), SLVT share,
equivalence of the 2.1 netlist with the RTL, and the floorplan targets with
42,415 of 42,415 scan flops on 8 chains and 268 spare flops left out. The
spare check found every 2.0 net's wires unchanged, the 180 joined leaf nets
with their joins added. The sign-off command, run on the groups structure,
frozen, electrical, slack and power alone, passed each of them, with the
frozen exception covering 268 changes to the clock tree and the logic.

What failed or went unchecked: the reach targets above, which stand in
signoff/pending as ``check_spares``, and the rest of the sign-off, which
run 28 covers.
