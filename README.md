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

![Routed layout of release 2.1 (run 31): the four lanes, the top logic, the SRAMs and the spare groups in magenta](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) (section 6.11 for the
spares), the ports and registers are in [doc/interface.rst](doc/interface.rst),
and the notes for the encoder top in [doc/integration.rst](doc/integration.rst).

## Status

Release 2.1 is signed off. Run 31, a whole `make signoff RECORD=1` from a
fresh clone of commit bae499e beside the locked files, with build/ linked to
an empty folder under /var/cache, rebuilt the 2.0 layout byte for byte,
added the spares and gave `SIGNOFF PASS organetto_tq_2p1: 30 passed; not
applicable: antenna, levels, faults, record`. Every project check passed
except the reach of the spare check, a miss that four placement attempts
have not closed and that stands in [signoff/pending](signoff/pending) with
its figure and cause. Its record is runs/signoff.csv at commit 940ed59. Run
32, `make signoff_run RELEASE=1` in the same clone with that record, gave
`SIGNOFF PASS organetto_tq_2p1: 31 passed; not applicable: antenna,
levels, faults`, its record check passing 22 of 22 items
([runs/31_whole_signoff.rst](runs/31_whole_signoff.rst)).
Release 2.0 is signed off (runs 25 and 26, commit 7bb2742, README at
f46f4bb), and run 33 signed off its layout again with its own configuration
in the clone of run 31, with the same figures. The runs are listed in [runs/runs.rst](runs/runs.rst).

## Targets and results

The figures of release 2.1 come from run 31 (commit bae499e) and those of
release 2.0 from run 25 (commit 7bb2742), unless named otherwise. Both are
judged against the grade's limits. Power and drop rest on the SRAMs'
typical-only views and are estimates.

| Target | Limit | Release 2.0, run 25 | Release 2.1, run 31 | Source |
|---|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, 21 ps uncertainty | 625 ps | +5.7 ps | +8.1 ps | sign-off |
| Hold at SS and FF, both modes, 8 ps uncertainty | no violation | +11.9 ps SS, +1.3 ps FF | +14.4 ps SS, +0.7 ps FF | sign-off |
| Port budgets | 284, 284, 320, 390 ps; 5 ns on the ring | met | met | sign-off |
| Throughput | 8 samples per cycle, 12.8 Gsample/s | 8.000, 12.8 Gsample/s | 8.000, 12.8 Gsample/s | bench, `+test=workload` |
| Latency, last row in to last row out | 120 cycles | 102 cycles | 102 cycles | bench |
| Outline | 2:1 at 63% | 332.10 x 168.21 um die, 0.626 | unchanged, 0.626; placed 0.735 with spares, 0.730 without | floorplan check |
| Pins, pin order, abstract | as 2.0 | north and west as planned | the 2.0 abstract byte for byte | views, sign-off `frozen` |
| Cells moved, removed, added | 0, 0 apart from fill, at most 3,000 | n/a | 0 moved, 0 removed, 2,278 added | sign-off `frozen`, goals |
| Spare cells | about 1% of placed cells | none | 2,278 in 134 groups (1.2% of 185,311) | spare check |
| Reach to a spare of every type | 30 um from every placed cell | n/a | 30 um for 10 of 12 types; OAI21x1 31.6 um, SDFHx1 42.8 um (missed) | spare check |
| SLVT share | at most 25% of cells | 2.12% | 2.09% | `check_slvt` |
| Main-clock skew, every sink | 60 ps | 44.5 ps | 44.5 ps over 42,079 sinks, spare flops included | `check_skew` |
| Signal layers, rules | M2 to M7, no violation | met | met, new nets on M2 to M4 | `check_rules`, sign-off |
| Router violations, overflow | none | 0, 0 | 0, 0; 0 markers after the fourth spare routing round | flow |
| Static IR drop | 2% per rail | 1.00% VDD, 0.92% VSS | 1.00% VDD, 0.92% VSS | sign-off |
| DRC, LVS | clean | clean | clean | sign-off |
| Power at the workload | 225.3 mW for 2.1 | 223.09 mW | 223.61 mW | sign-off, typical corner |
| Synthesized cells | at most 170,000 | 158,017 | 158,017 | sign-off |
| Coverage, mutants | 90%; 85% and 70% | 98.1%, 96.7%; 29 of 30, 19 of 20 | 98.1%, 96.7%; 29 of 30, 19 of 20 | sign-off |

Of the 2.1 power, the 268 spare flops draw 0.391 mW at their clock pins, and the
spare gates and tie cells 0.002 mW of leakage
([runs/31_whole_signoff.rst](runs/31_whole_signoff.rst)).

## Open items

The spare check's reach stands in [signoff/pending](signoff/pending).
Everything else that remains open is listed below with its figure and
reason.

- **Spare reach.** From every placed cell a spare of each type lies within
  30 um for 10 of the 12 types. The farthest cell is 42.8 um from a spare
  scan flop (444 cells beyond 30 um) and 31.6 um from a spare OAI21 (48
  cells). The cells lie at the feet of the channels between the lane SRAMs,
  full of the SRAM inputs' hold buffers, where the 2.0 fill leaves no free
  run of 25 sites within 40.0 um. Four placement attempts are recorded in
  [runs/27_spare_stage.rst](runs/27_spare_stage.rst).
- **V1 corner spacing.** The router knows no corner spacing of V1 cuts, so
  the spare routing rounds measure it at the joined clock pins themselves
  (specification, section 6.11). New tie-net vias beside vias of other
  nets are left to the router's spacing and to the DRC deck, which runs on
  a sample of the die's windows.
- **Group spread.** Where placement is dense a group spreads over up to
  about 65 um, and its tie net with it. The reach, not the spread, says
  whether a group serves. A tie net is static, so where it runs beside a
  2.0 wire its coupling loads that wire: one lane net gained 3.0 fF, and its
  path lost 18.9 ps of setup and kept 173 ps. Register endpoints within 30
  ps of the setup limit moved by 1.9 ps at most
  ([runs/31_whole_signoff.rst](runs/31_whole_signoff.rst)).
- **`lvl_ready` hold.** The worst hold path at the fast corner, `lvl_ready`
  into its port flops, has +0.7 ps in run 31 (+1.3 ps in 2.0), after
  -0.07 ps in run 29. The same net feeds the enable of the
  `lvl_` data gate, the worst setup path.
- **Placement slack of 2.0.** After placement, before the clock tree, setup
  at the slow corner was -40.2 ps, 6.4% of the period, against about 5% in
  the plan. The SLVT swaps after the tree close it (runs 24 and 25).
- **Reset crossing.** The valid and ready flops at the `clk` output pins
  clear on `rst_n` itself. The sign-off crossing check takes that entry on
  its written reason and does not verify it (scheme `other`).
- **Chain 7.** Chain 7, on `ring_clk`, shifts inverted (639 flops); chains
  0 to 6 do not.
- **Mutants.** The lane clock-gate enable stuck at 1 survives the sign-off
  mutant check; the project's `check_lane_clock` fails on it. Bit 20 of
  the dequantizer's reduced sum also survives, and no input reaches it
  (specification, section 10.1).
- **Coverage.** 18 branches of 540 are not covered, as in release 1.2.
- **Equivalence.** The sign-off equivalence of RTL and netlist is not a
  full proof: the next states of 1,342 registers rest on 64 random runs of
  20,000 cycles. The project's equivalence check proves the final netlist,
  spares included, equal to the RTL.
- **DRC coverage.** The sign-off DRC deck judged only part of the die, and
  about 69,000 markers in rules that stock blocks break too were not judged.
- **Range checks.** No block can exercise the range checks of horizontal e0
  and e2 (specification, section 10.1).
- **Size.** The synthesized size is 1.9 times the planned 85,000 cells,
  under the grade's ceiling of 170,000.
- **Make stamps.** The stamps do not see a change to a rule's own command
  line in a make file, nor a new version of an installed tool: delete the
  stage's stamp to rerun it.
- **Power.** The power figures rest on the SRAM views, which charge a
  disabled port's clock edge like an enabled one.

## Hand-off views

`make views` builds, from the layout with spares, the GDS, the netlist, the
LEF abstract, SPEF at maximum and minimum RC, Liberty at the slow and the
fast corner (each in a session of its own), SDC of both modes at each
corner and the spare map into build/flow/views/, and reads each one back.
The abstract, both timing models and the spare map of release 2.1 are
committed in [views/](views/), and sign-off holds them equal to the ones
just built. The abstract is that of release 2.0 byte for byte. Those of
release 2.0 stay in [views/release_2_0/](views/release_2_0/) (`make
views_2_0` builds them again), those of release 1.2 in
[views/release_1_2/](views/release_1_2/) and those of release 1.1 in
[views/release_1_1/](views/release_1_1/).
[doc/integration.rst](doc/integration.rst) lists the views, the spares and
how a metal-only fix uses them.

## Releases

Release 2.1 is this checkout: `make signoff` rebuilds it from a clean build
folder. Release 2.0 is rebuilt in the same checkout, because the spare
stage only reads its final database: `make gds views_2_0`, then `signoff
run signoff/organetto_tq_1p6ghz.toml`, which signs off the 2.0 layout with
its own views (run 33: SIGNOFF PASS with the figures of run 25). Make
rebuilds that layout byte for byte (final DEF MD5
a70bec640f9f2aaa363fb2da913ac69f, runs 28, 29 and 31).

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
mutants under the sign-off command with the configuration of release 2.1
(signoff/organetto_tq_2p1.toml), runs the model's unit tests and the lane
bench, builds the flow at full size through routing, the spare stage and
the GDS (failing on negative slack, a router violation or a spare routing
marker that signoff/pending does not list), runs every project check
(spares, skew, SLVT share, the technology rules, scan shift, four-state
reset, equivalence, clock slew, lane clocks, SRAM gates, floorplan targets)
with its self-test, and the sign-off command's early checks on the placed
layout. CI of commit 88ca75a, whose flow and checks are those of this
checkout, run from a fresh clone beside the locked files with an empty
HOME, passed all 9 of its steps in 28 minutes, its lock check included.

`make signoff` rebuilds every stage from a clean build folder, the spare
stage included, builds the GDS, the picture and the views, and runs the
whole sign-off command and every project check (74 minutes with 8 cores in run 31). `RECORD=1`
writes runs/signoff.csv, and `RELEASE=1` applies the release bars; `make
signoff_run` runs the sign-off command and the checks on the layout as it
stands. The stages are `make synth floorplan place cts global_route route
final eco gds spares spare_gds views`, the checks `make checks
check_floorplan` and `make checks_selftest check_floorplan_selftest`, the
failing endpoints by unit `make timing_table` (any database by
`TABLE_DB=`), the lane bench `make lane_bench`, the worst-path tables of a
sign-off run `make worst_paths`, the SRAM clock pins with their buffers and
gates `make sram_clocks`, the power tables `python3 scripts/power_table.py
build/signoff/organetto_tq_2p1`, and `python3 model/gen_cases.py`
writes the vectors in `tests/cases/`.

The spare stage (`make spares`) reads the repaired 2.0 database and writes
its own into build/flow/spare/, with the plan, the routing rounds
(markers.log) and the timing of the layout with spares (final.log). It
takes about 9 minutes with 8 threads.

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
