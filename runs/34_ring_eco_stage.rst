.. ============================================================================
.. 34_ring_eco_stage.rst    First layout of the release 2.2 ring ECO
.. ============================================================================

Run 34: the ring ECO on the 2.1 layout
======================================

The ring ECO stage (``make ring_eco``, flow/ring.mk) was built and run in the
working checkout, on the 2.1 layout of run 31 (spare DEF MD5
f7f4561d40949d9d86d59ed6a88cdb0d), from commit 530da86 to commit 6a66397.
The layout was then judged by parts of the sign-off command with the 2.2
configuration and by the project checks. This run decided the stage's
handling of cut pins, tie nets and join targets, one missing term of the
change list, and the naming of the new register in the equivalence check.

Stage
-----

The stage applies eco/changes.txt to the 2.1 connectivity, takes the wires
of the cut pins off, routes the new nets and the joins on M2 to M5 in a
scratch copy in which every other wire is held, splices the wires into the
layout and times it. With 8 threads it takes 49 s. Its figures are given in
the following table.

==========================================  ==========================
Item                                        Run 34
==========================================  ==========================
spares used                                 20 (19 gates, 1 flop)
wire elements taken off cut pins            136
nets routed whole                           6
joins to 2.1 nets                           20 pins on 15 scratch nets
nets routed                                 41
new V1 cuts                                 135
router markers, after the scratch ones      0
V1 cuts within 30 nm of another's corner    0
==========================================  ==========================

The first route stopped with DRT-0073: no access point on
``spare_g119_aoi21_0/A2`` and on the C1 pin of an OA332 chosen as a join
target. The tie net of ``spare_g119`` ran its M2 through the via on A2 to
the next input, so taking the via off left the M2 over the pin, and the
only other M2 track over A2 carries net ``_09744_``. A tie net that loses
inputs is now routed again whole, which leaves its other inputs tied as in
2.1, and a join ends at the net's driver pin where the net has one in the
kept piece, because an output pin has room beside the via of its own wire.
The next route had no marker of its own. Its 30 scratch markers were a
short and a small area between each join and the held wires of its net at
the target pin, which are one net in the layout, as in the spare stage.

A cut can part a net. On ``_04863_`` the wire to ``_31170_/A`` ran over the
scan input of ``shadow[392]``, so that piece is joined again to
``shadow[394]/QN``. The 2-pin nets into ``error``, ``tx_bytes[2][6]`` and
``tx_bytes[4][3]`` had no wire left after the cut and were routed whole.

A reading of the 2.1 netlist against the patched RTL found that the first
change list set ``address_error`` but not ``error`` on an unused-address
write. The D pin of ``error`` now takes its 2.1 next state or the new
refusal, out of reset, through ``spare_g118_inv_0`` and
``spare_g119_oai21_0``.

Sign-off, parts
---------------

``signoff run signoff/organetto_tq_2p2.toml --only ...`` gave the results of
the following table. The 2.1 figures are those of run 31.

==============================  ==============  ==============  ==========================
Item                            Run 31, 2.1     Run 34, 2.2     Check
==============================  ==============  ==============  ==========================
setup, SS                       +8.14 ps        +7.91 ps        slack
hold, SS                        +14.4 ps        +14.2 ps        slack
hold, FF                        +0.69 ps        +0.68 ps        slack
skew at port registers          15.5 ps         15.6 ps         clocks
cells added, removed, moved,    2,278, 0, 0, 0  0, 0, 0, 0      frozen
resized
nets rerouted                   313             41              frozen
equivalence with the            n/a             42,448 of       equiv, 97 s
resynthesized patched RTL                       42,448 proved
bench, coverage                 pass            pass            bench, coverage
==============================  ==============  ==============  ==========================

Every timing check (slack, clocks, electrical, sdc, corners, parasitics,
constrained, exceptions) passed. No figure moved by more than 2 ps from
2.1. The port budgets' reference register moved at both corners, as given
in the following table, although no ``clk`` sink was added or removed:
every ring and clock net near the new wires gains or loses some coupling,
and the mean ``clk`` arrival, over 42,079 sinks, has many registers within
a fraction of a picosecond of it.

======  ========  ==============================================================  ==============================================================
Clock   Corner    Run 31, 2.1                                                     Run 34, 2.2
======  ========  ==============================================================  ==============================================================
clk     SS        ``g_lane[2].u_lane.u_back.u_out_slice.skid_data[72]``           ``g_lane[3].u_lane.u_back.u_vertical_pass.buffer[7][1][6]``
clk     FF        ``g_lane[1].u_lane.u_level_buffer.stored_rows[2][0][33]``       ``g_lane[1].u_lane.u_level_buffer.stored_rows[0][0][77]``
ring    SS        ``u_scaling_list.u_list_registers.shadow[448]``                 ``u_scaling_list.u_list_registers.shadow[239]``
ring    FF        ``u_scaling_list.u_list_registers.shadow[249]``                 ``u_scaling_list.u_list_registers.shadow[122]``
======  ========  ==============================================================  ==============================================================

The ``lvl_ready`` hold at the fast corner, the worst hold of the block,
moved from +0.691 to +0.682 ps. The scan hop into the new flop holds by
+29.8 ps at the fast corner in shift mode, and the hop out of it, through
the polarity inverter into ``shadow[392]``, by +43.7 ps (``make hop_paths
SIGNOFF_OUT=build/so22_timing``).

Equivalence
-----------

The project's equivalence check of the ECO netlist with the patched RTL
ended undecided at its budget of 1,800 s, with the hints of the
patched RTL's synthesis and again with those of the 2.1 synthesis. A proof
of the ECO netlist against the resynthesized patched netlist ended the same
way, and named the one pair that it could not find: the RTL's
``address_error`` and ``spare_g119_sdff_1``, which no random run of the
proof sets. The change list now names the register that the spare flop
holds, the proof's copy of the netlist gives the flop that name, and the
proof passed in 58 s (``check_equiv``). Its self-test, the output
``in_ready`` inverted, was found different.

Masks
-----

``make mask_diff`` compared the 2.1 and 2.2 GDS layer by layer. The masks
whose shapes differ are V1, M2, V2, M3, V3, M4, V4 and M5. M1 gains and
loses via pads, which lie inside the cell pins, so its merged shapes are
the same. Every other layer, M6 to M9 and their vias among them, is the same.

Project checks
--------------

On this layout the spare check passed every target but the reach
(20 spares used, 66 connections and 4 cuts of the change list found,
185,909 other nets kept), the floorplan check counted 42,416 of 42,416
scan flops on 8 chains with 1 taken from the spares, the scan shift passed
with the chains equal to tests/cases/scan_chains.txt, and the four-state
reset, SLVT share (2.09%), rules and skew (44.5 ps) checks passed. The
reach over the unused spares is 42.8 um for SDFHx1 as in 2.1, and now 40.1
um for OAI21x1, 39.5 um for AOI21x1 and 30.4 um for INVx1, because the
change takes those types from the groups beside the ring registers
(signoff/pending).

The patched testbench passed its 12 runs on the patched RTL (20.7 s of
simulation) and on the ECO netlist, and failed in the runs ``commit``,
``reset_both`` and ``reset_clk`` on the patch in which bit 3 follows every
refusal (``make ring_bench_fault``). The 1.2 testbench, unchanged, failed
on the ECO netlist in the run ``commit`` alone, as
tests/cases/bench_1_2_failures.txt gives: its rounding test writes 0x43,
0x62 and 0xC2 and expects operation 4, and it never clears bit 3, so every
later status read fails its check of bits 7:3. The same 12 runs passed on
the 2.1 netlist.

Not run here: the DRC and LVS decks, power and drop, and the gate
simulation of the sign-off command, which run 35 covers.
