# Organetto-TQ

Organetto-TQ is the luma 8x8 transform, quantization and reconstruction
pipeline of an H.264 High 4:2:2 Intra encoder for 10-bit video. A dispatcher
deals 8x8 blocks round-robin to four identical lanes, and each lane forms the
residual, runs the forward integer transform, quantizes with multipliers built
from the intra luma 8x8 scaling list and a programmable rounding offset,
dequantizes, runs the inverse transform in the standard's order and
reconstructs. A collector returns reconstructed rows and level rows in issue
order, and a neighbor-line store keeps the bottom pixels of the last
macroblock row for the predictor. The scaling list arrives over the chip's
register ring on its own clock. The block is one flat level, `organetto_tq`,
in SystemVerilog for ASAP7. Release 2.0 is the 1.6 GHz grade (625 ps), with
the function, registers, ports and interface cycle counts of release 1.2.
Release 2.1 is the 2.0 layout with 134 groups of spare cells added, so that
a later fix can be made in the metal and via layers alone. Every 2.0 cell
and wire stays where it was, and the footprint and pins do not change.
Release 2.2 is such a fix. A ring write to an unused address (0x43 to 0xFF)
is now refused with operation 6 and recorded in a new sticky status bit,
`address_error`, made from 19 spare gates and one spare flop of 2.1 in the
layers V1 to M5, with every cell of 2.1 in its place.

![Routed layout of release 2.2 (run 35): the four lanes, the top logic, the SRAMs, the unused spare groups in magenta, and at top left the 20 spares that the ring change uses in orange with its new wires in cyan](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) (section 6.11 for the
spares, 6.12 for the ring change), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the notes for the encoder top in
[doc/integration.rst](doc/integration.rst). [doc/ring_eco.png](doc/ring_eco.png)
shows the three spare groups of the change and its wires around the ring
registers.

## Status

Release 2.2 is signed off. Run 35, a whole `make signoff RECORD=1` from a
fresh clone of commit 4ef943b beside the locked files, with build/ linked to
an empty folder under /var/cache, rebuilt the 2.0 layout and the 2.1 layout
with spares byte for byte, applied the ring change and gave `SIGNOFF PASS
organetto_tq_2p2: 30 passed; not applicable: antenna, levels, faults,
record`. Every project check passed except the reach of the spare check, a
miss that stands in [signoff/pending](signoff/pending) with its figures and
cause. Its record is runs/signoff.csv at commit c78cbc2. Run 36, `make
signoff_run RELEASE=1` in the same clone with that record, gave `SIGNOFF
PASS organetto_tq_2p2: 31 passed; not applicable: antenna, levels,
faults`, its record check passing 22 of 22 items, and every project check
passed again but the listed reach
([runs/35_whole_signoff.rst](runs/35_whole_signoff.rst)). Release 2.1 is
signed off (runs 31 and 32, commit bae499e, README at 19f9216), and so is
release 2.0 (runs 25 and 26, commit 7bb2742, README at f46f4bb). At commit
b15b53a both configurations signed off again whole in a 2.2 checkout, on
layouts rebuilt byte for byte: `SIGNOFF PASS organetto_tq_2p1: 31 passed`
(run 39) and `SIGNOFF PASS organetto_tq_1p6ghz: 30 passed` (run 40), each
with its record check passing 22 of 22 items
([runs/39_earlier_configurations.rst](runs/39_earlier_configurations.rst)).
The runs are listed in [runs/runs.rst](runs/runs.rst).

## Targets and results

The figures of release 2.2 come from run 35 (commit 4ef943b) and those of
release 2.1 from run 31 (commit bae499e), unless named otherwise. Both are
judged against the grade's limits. Power and drop rest on the SRAMs'
typical-only views and are estimates.

| Target | Limit | Release 2.1, run 31 | Release 2.2, run 35 | Source |
|---|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, 21 ps uncertainty | 625 ps | +8.1 ps | +7.9 ps | sign-off |
| Hold at SS and FF, both modes, 8 ps uncertainty | no violation | +14.4 ps SS, +0.7 ps FF | +14.2 ps SS, +0.7 ps FF | sign-off |
| Port budgets | 284, 284, 320, 390 ps; 5 ns on the ring | met | met | sign-off |
| Throughput | 8 samples per cycle, 12.8 Gsample/s | 8.000, 12.8 Gsample/s | 8.000, 12.8 Gsample/s | bench, `+test=workload` |
| Latency, last row in to last row out, `LANES` = 4 (fewer lanes: specification, section 3.6) | 120 cycles | 102 cycles | 102 cycles | bench |
| Outline, pins, pin order, abstract | as 2.1 | the 2.0 abstract byte for byte | the 2.1 abstract byte for byte | views, sign-off `frozen` |
| Cells added, removed, moved, resized | 0 each for 2.2 | 2,278 added (spares), 0 moved or removed | 0, 0, 0, 0 | sign-off `frozen`, goals |
| Nets rerouted | at most 100 for 2.2 | 313 | 41 | sign-off `frozen`, goals |
| Changed masks | metal and vias alone, M6 to M9 kept | n/a | V1, M2, V2, M3, V3, M4, V4, M5 | `mask_diff`, sign-off `frozen` |
| Spare cells | about 1% of placed cells | 2,278 in 134 groups | 20 used (19 gates, 1 flop), 2,258 free | spare check |
| Reach to a spare of every type | 30 um from every placed cell | 30 um for 10 of 12 types; OAI21x1 31.6 um, SDFHx1 42.8 um (missed) | over unused spares, 30 um for 8 of 12 types; INVx1 30.4, AOI21x1 39.5, OAI21x1 40.1, SDFHx1 42.8 um (missed) | spare check |
| Scan chains | chains 0 to 6 at 5,968, chain 7 inverted | chain 7 at 639 | chain 7 at 640, inverted | scan shift, chain table |
| SLVT share | at most 25% of cells | 2.09% | 2.09% | `check_slvt` |
| Main-clock skew, every sink | 60 ps | 44.5 ps over 42,079 sinks | 44.5 ps over 42,079 sinks | `check_skew` |
| Signal layers, rules | M2 to M7, no violation | met, new nets on M2 to M4 | met, new nets on M2 to M5 | `check_rules`, sign-off |
| Router violations, overflow | none | 0, 0 | 0, 0; no marker of the ECO route | flow |
| Static IR drop | 2% per rail | 1.00% VDD, 0.92% VSS | 1.00% VDD, 0.92% VSS | sign-off |
| DRC, LVS | clean | clean | clean | sign-off |
| Power at the workload | 225.3 mW | 223.61 mW | 223.61 mW | sign-off, typical corner |
| Synthesized cells | at most 170,000 | 158,017 | 158,001 (patched RTL) | sign-off |
| Coverage, mutants | 90%; 85% and 70% | 98.1%, 96.7%; 29 of 30, 19 of 20 | 98.1%, 96.7%; 29 of 30, 19 of 20 | sign-off |

The ring change adds 0.001 mW at the workload, which writes no unused
address ([runs/35_whole_signoff.rst](runs/35_whole_signoff.rst)).

## Open items

The spare check's reach stands in [signoff/pending](signoff/pending), a
row for each type with its farthest distance and its count of cells beyond
30 um, and the check fails on a figure worse than its row, on a type that
no row names and on a type with no unused spare left. Everything else that remains open is listed below with its figure and
reason.

- **Spare reach.** Over the spares that release 2.2 leaves unused, every
  placed cell has a spare of each type within 30 um for 8 of the 12 types.
  The farthest cell is 42.8 um from a spare scan flop (444 cells beyond 30
  um), as in 2.1: those cells lie at the feet of the channels between the
  lane SRAMs, full of the SRAM inputs' hold buffers, where the 2.0 fill
  leaves no free run of 25 sites within 40.0 um (four placement attempts in
  [runs/27_spare_stage.rst](runs/27_spare_stage.rst)). The ring change takes
  the AOI21 and OAI21 of groups 118 and 119 and three of their inverters, so
  the cells around the ring registers now reach an unused OAI21 within 40.1
  um (387 cells beyond 30 um), an AOI21 within 39.5 um (276) and an
  inverter within 30.4 um (2).
- **Tie nets of the used groups.** The tie nets of groups 102, 118 and 119
  ran their M2 over the inputs that the change takes, so the stage routes
  each of them again whole on M2 to M5 instead of cutting segments near
  those pins. No other 2.1 net lost a wire but at a cut pin, and none of
  the nets routed again had a wire above M4 (specification, section 6.12).
- **V1 corner spacing.** The router knows no corner spacing of V1 cuts, so
  the spare routing rounds and the ring ECO measure it at every new cut
  themselves (specification, sections 6.11 and 6.12); the ECO found none
  within 30 nm. Other vias are left to the router's spacing and to the DRC
  deck, which runs on a sample of the die's windows, and whether run 35's
  sample covered the ECO's area was not checked.
- **Group spread.** Where placement is dense a group spreads over up to
  about 65 um, and its tie net with it. The reach, not the spread, says
  whether a group serves. A tie net is static, so where it runs beside a
  2.0 wire its coupling loads that wire: one lane net gained 3.0 fF, and its
  path lost 18.9 ps of setup and kept 173 ps. Register endpoints within 30
  ps of the setup limit moved by 1.9 ps at most
  ([runs/31_whole_signoff.rst](runs/31_whole_signoff.rst)).
- **`lvl_ready` hold.** The worst hold path at the fast corner, `lvl_ready`
  into its port flops, has +0.68 ps in run 35 (+0.69 ps in 2.1, +1.3 ps in
  2.0), after -0.07 ps in run 29. The port budgets' reference register
  moved at both corners from 2.1 to 2.2 without a `clk` sink added
  ([runs/34_ring_eco_stage.rst](runs/34_ring_eco_stage.rst)). The same net feeds the enable of the
  `lvl_` data gate, the worst setup path.
- **Placement slack of 2.0.** After placement, before the clock tree, setup
  at the slow corner was -40.2 ps, 6.4% of the period, against about 5% in
  the plan. The SLVT swaps after the tree close it (runs 24 and 25).
- **Reset crossing.** The valid and ready flops at the `clk` output pins
  clear on `rst_n` itself. The sign-off crossing check takes that entry on
  its written reason and does not verify it (scheme `other`).
- **Chain 7.** Chain 7, on `ring_clk`, shifts inverted (640 flops and a
  spare inverter in 2.2, 639 flops in 2.1); chains 0 to 6 do not.
- **Mutants.** The lane clock-gate enable stuck at 1 survives the sign-off
  mutant check; the project's `check_lane_clock` fails on it. Bit 20 of
  the dequantizer's reduced sum also survives, and no input reaches it
  (specification, section 10.1).
- **Coverage.** 18 branches of 544 are not covered, as in release 1.2; the
  4 new branches of the ring change are covered.
- **Equivalence.** The sign-off equivalence of RTL and netlist is not a
  full proof: the next states of 1,337 registers (1,342 in 2.1) rest on 64 random runs of
  20,000 cycles. The project's equivalence check proves the final netlist,
  spares included, equal to the patched RTL, in a copy in which the spare
  flop of the change list takes the name of the RTL register it holds,
  because the proof does not pair them otherwise
  ([runs/34_ring_eco_stage.rst](runs/34_ring_eco_stage.rst)).
- **DRC coverage.** The sign-off DRC deck judged only part of the die, and
  about 69,000 markers in rules that stock blocks break too were not judged.
- **Range checks.** No block can take horizontal e0 or e2 out of the range
  at R = 0 to 10, and the case files hold blocks at R = 0 only. Blocks at
  larger R can (specification, section 2.9), and whether the testbench's
  blocks at R = 31 reach those two checks was not examined.
- **Size.** The synthesized size is 1.9 times the planned 85,000 cells,
  under the grade's ceiling of 170,000.
- **Make stamps.** The stamps do not see a change to a rule's own command
  line in a make file, nor a new version of an installed tool: delete the
  stage's stamp to rerun it.
- **Power.** The power figures rest on the SRAM views, which charge a
  disabled port's clock edge like an enabled one.

## Hand-off views

`make views` builds, from the layout of release 2.2, the GDS, the netlist,
the LEF abstract, SPEF at maximum and minimum RC, Liberty at the slow and
the fast corner (each in a session of its own), SDC of both modes at each
corner and the spare map into build/flow/views/, and reads each one back.
The abstract, both timing models and the spare map of release 2.2 are
committed in [views/](views/), and sign-off holds them equal to the ones
just built. The abstract is that of release 2.1 byte for byte, and the
spare map marks the 20 spares that the ring change uses. Those of release
2.1 stay in [views/release_2_1/](views/release_2_1/) (`make views_2_1`
builds them again), those of release 2.0 in
[views/release_2_0/](views/release_2_0/) (`make views_2_0`), those of
release 1.2 in [views/release_1_2/](views/release_1_2/) and those of
release 1.1 in [views/release_1_1/](views/release_1_1/).
[doc/integration.rst](doc/integration.rst) lists the views, the spares and
how a metal-only fix uses them.

## Releases

Release 2.2 is this checkout: `make signoff` rebuilds it from a clean build
folder, with every earlier stage of 2.0 and 2.1 on the way. The ring ECO
stage (`make ring_eco`) only reads the 2.1 layout with spares, and the spare
stage only reads the 2.0 final database, so both earlier layouts are
rebuilt in the same checkout, byte for byte: the 2.0 final DEF has the MD5
sum a70bec640f9f2aaa363fb2da913ac69f and the 2.1 DEF with spares
f7f4561d40949d9d86d59ed6a88cdb0d (runs 31 and 35). Release 2.1 is signed
off with `make spares spare_gds views_2_1`, then `signoff run
signoff/organetto_tq_2p1.toml`, and release 2.0 with `make gds views_2_0`,
then `signoff run signoff/organetto_tq_1p6ghz.toml`. Runs 39 and 40 made
both whole runs at commit b15b53a, and both gave SIGNOFF PASS.

Release 1.2 is rebuilt from its last commit, 60093e6, whose design,
flow and sign-off are those of run 20 at commit ba2c573, in a worktree of
its own:

    git worktree add ../organetto-1.2 60093e6
    cd ../organetto-1.2
    make signoff

which rebuilds the release 1.1 layout (its final DEF has the MD5 sum
9404d8ef40bcaa8155765de2a4749aec), applies the ECO of release 1.2 (final
DEF ea2f37e28988c50d1e9d51d5fc200565) and signs it off as runs 20 and 21
did. `make signoff_1_1` in that worktree signs off release 1.1. Release
1.0 is rebuilt the same way from commit 8e2c3e1 (runs 12 and 13). Those
commits hold the testbench and limits of their own release, while the
locked files are now those of the grade, so their lock check cannot pass
in a worktree beside the locked files (this was reasoned from the files,
not run). Runs 20 and 12 were made in clones away from them, where it reads
N/A.

## Tools

The project needs these installed tools: the sign-off command `signoff`
(which judges the design; only its SIGNOFF PASS counts as signed off),
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD for the worst-path and SRAM
clock tables, KLayout for pictures and the GDS, Verilator for the testbench
checks and the lane bench, and Python 3 with NumPy.

## Use

The test command, which CI runs, is

    make ci

It checks the lock, the design description, every bench run, coverage and
mutants under the sign-off command with the configuration of release 2.2
(signoff/organetto_tq_2p2.toml, the patched RTL and testbench), runs the
model's unit tests and the lane bench, builds the flow at full size through
routing, the spare stage, the ring ECO stage and both GDS (failing on
a router violation, a spare routing marker, an ECO routing marker, and
negative slack, which only a slack row of signoff/pending giving a worst
slack no better than the layout's lets stand), runs every project
check (spares, skew, SLVT share, the technology rules, scan shift against
the chain table, four-state reset, equivalence with the patched RTL, clock
slew, lane clocks, SRAM gates, masks, floorplan targets) with its
self-test, the self-test of the slack gate, the 2.2 testbench on a fault
patch, and the sign-off command's
early checks on the placed layout. CI of commit b15b53a, run as `.ci/run`
from a fresh clone beside the locked files with an empty build folder,
passed all 10 steps in 72 minutes, with the flow at its default of 4
threads.

`make signoff` rebuilds every stage from a clean build folder, the spare
and ring ECO stages included, builds the GDS, the pictures and the views,
and runs the whole sign-off command and every project check, among them
the 2.2 testbench on the patched RTL and on its fault patch and the 1.2
testbench on the ECO netlist (1 hour 57 minutes with 8 cores in run 35:
26 for the flow and the views, 60 for the sign-off command and 33 for the
checks). `RECORD=1` writes
runs/signoff.csv, and `RELEASE=1` applies the release bars; `make
signoff_run` runs the sign-off command and the checks on the layout as it
stands. The stages are `make synth floorplan place cts global_route route
final eco gds spares spare_gds ring_sources ring_synth ring_eco ring_gds
views`, the checks `make checks check_floorplan` and `make checks_selftest
check_floorplan_selftest`, the 2.2 testbench `make ring_bench
ring_bench_fault ring_bench_1_2`, the failing endpoints by unit `make
timing_table` (any database by `TABLE_DB=`), the lane bench `make
lane_bench`, the worst-path tables of a sign-off run `make worst_paths`, the
scan hops of the new flop `make hop_paths`, the SRAM clock pins with their
buffers and gates `make sram_clocks`, the power tables `python3
scripts/power_table.py build/signoff/organetto_tq_2p2`, and `python3
model/gen_cases.py` writes the vectors in `tests/cases/`.

The spare stage (`make spares`) reads the repaired 2.0 database and writes
its own into build/flow/spare/, with the plan, the routing rounds
(markers.log) and the timing of the layout with spares (final.log). It
takes about 9 minutes with 8 threads. The ring ECO stage (`make ring_eco`)
reads the 2.1 DEF and the change list eco/changes.txt and writes into
build/flow/ring/layout/, with the cut wires (cut.log), the scratch route
(route.log), the splice (splice.log) and the timing (final.log), in about a
minute. `make ring_synth` synthesizes the patched RTL, which sign-off
compares the ECO netlist with, and `make mask_diff` compares the 2.1 and
2.2 GDS layer by layer.

Make runs a stage only when the content of one of its inputs has changed,
or when its output or its stamp is missing. The stamp lies beside the
output under the output's name with `.md5`, and lists the MD5 sums of the
stage's input files (sources, scripts, kit files and the outputs of earlier
stages) and the values of the settings in flow/config.mk that the stage
reads. A clone with new file dates beside an existing build folder
therefore rebuilds nothing, and a stage whose earlier stage wrote the same
output again is not redone. Thread counts are not part of any stamp.
`make -n` writes the stamps and lists the stages whose inputs have changed,
but not the later stages that their new outputs would start.
