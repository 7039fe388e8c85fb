.. ============================================================================
.. 18_eco_trials.rst    Trial ECOs of the rounding offset
.. ============================================================================

Run 18: trial ECOs of the rounding offset
=========================================

Release 1.2 makes the quantizer's rounding offset programmable as a
functional ECO on the release 1.1 final database (*Organetto-TQ
specification*, section 6.10). This record gathers the trial ECOs that
decided the method, each from the 1.1 final database of commit c3f55e9,
which make rebuilt byte for byte (the final DEF has the MD5 sum
9404d8ef40bcaa8155765de2a4749aec in both run 16 and this rebuild). The
figures are the flow's own, at the slow corner for setup and the fast corner
for hold, on extracted wires.

Netlist update of the layout tool
---------------------------------

The first trials gave the routed database the patched netlist through the
layout tool's own netlist update, which keeps every cell whose signal its
solver proves equal. Given the patched netlist as synthesized, it turned all
34,900 scan flops back into plain flops and dropped 4,613 hold buffers on
the scan paths. With the layout's flops and chain connections written into
the target netlist, it kept them, and added 5,737 cells and removed 2,151.
Three faults of that route decided against it:

- The lanes have few free sites near the quantizer, so the legalizer moved
  3,259 new cells by more than 12 rows, up to 85 um, and setup read
  -1,051.6 ps before repair and -496 ps after a repair with every cell free.
- The update re-drove nets of unchanged cones, the level scale of the
  quantizer among them, and added 1,532 inverters of its own.
- It gave 103 new flops of one lane to a single leaf net of the clock tree.

RTL of the offset
-----------------

The first patch registered a 26-bit offset for each of the four block tags
of a lane beside ``block_shift`` (104 flops a lane), formed from the shift
at admission. The offset function then sat behind the QP split, 538 ps into
the admission path, and the quantizer's offset row still passed a 4:1 tag
select. The patch of commit 5d63f26 instead forms the offset of the block
whose beats come next into one 26-bit register a cycle ahead, from the
block shift of the next tag (specification, section 3.7). It needs 40 new
flops a lane where the first needed 116, and the offset row starts at
flops. The release 1.1 testbench passes all twelve runs on both.

Cone copy, placement and repair
-------------------------------

The ECO stage that replaced the netlist update copies the fan-in cones of
the changed and new registers from the patched netlist itself. The trials
that shaped it are listed in the following table, with the slack after one
repair round on extracted wires.

=====  =============================================================  ========  ========  =======
Trial  Change                                                         Added     Setup     Hold
=====  =============================================================  ========  ========  =======
a      netlist update, groups placed slice-0 cones first              3,226     -186.6    +8.8
b      old slice-0 cones taken out whole, copied whole                5,318     -199.8    +5.5
c      own cone copy, nets matched to 1.1 by name                     6,122     -75.8     +5.7
d      c, and new loads of kept registers on their repair buffers     6,122     -63.7     +3.0
e      d, and timing-driven placement of the new cells                6,122     -52.9     +7.9
f      e, and the cells of late paths in the fastest flavour          6,122     +4.2      +2.8
=====  =============================================================  ========  ========  =======

Trial c put each new gate in the free sites of the removed old cone, and
trial e left the worst path in the new slice-0 cone itself, 21 cells from
the multiplier-table read register to bit 24 of the sum (686 ps, against
601 ps for the 1.1 cone). The repair would not go further: it judged the
miss out of reach and its cost model stopped. Swapping the cells of every
late path, kept cells too, to the SLVT flavour of the same size keeps every
place and wire. Three rounds swapped 1,960 cells (1.2% of the layout) and
met setup before routing, and a round on the extracted wires closed the
rest.

Equivalence
-----------

The sign-off command's equivalence check on trial f failed: 151 registers
differed from the patched netlist, the new offset registers of lanes 0 and 2
and the slice-0 sums that read them among them. Trial c had matched a gate
of the patched netlist to the release 1.1 netlist and then taken the layout
net of the same name. Repair of release 1.1 had put an inverter pair in
front of one of those gates, so that the layout net of the name
``_08005_`` carried the complement of the synthesized one. The graft of
commit 8061178 matches each patched gate against the structure of the
layout itself, with buffers, inverter pairs and cell sizes left out, and the
equivalence check then passed (6 of 6 items, 98 s).

Not run
-------

Only the checks named above ran on these trials. The project's own
equivalence check of the trial f netlist against the RTL ran to its budget
of 1,800 s with no answer (exit 2), which counts as a failure. It
was run again on the ECO layout (run 19).
