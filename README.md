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
in SystemVerilog for ASAP7. Release 2.0 is the 1.6 GHz grade (625 ps): the
function, registers, ports, samples per cycle and interface cycle counts of
release 1.2, which runs at 1.41 GHz, with pipeline stages added inside the
lanes and flops at every output pin, on a new outline.

![Routed layout of release 2.0 (run 25): the four lanes, the top logic and the SRAMs](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the notes for the encoder top in
[doc/integration.rst](doc/integration.rst).

## Status

Release 2.0 is signed off. Run 25, a whole `make signoff RECORD=1` from a
fresh clone of commit 7bb2742 beside the locked files, with build/ linked to
an empty folder under /var/cache, gave `SIGNOFF PASS organetto_tq_1p6ghz: 29
passed; not applicable: frozen, antenna, levels, faults, record`, with every
project check passing, and wrote [runs/signoff.csv](runs/signoff.csv)
(commit 0e443d7). Run 26, the release run with `RELEASE=1` on the same
layout at commit 0e443d7, beside the locked files, gave `SIGNOFF PASS
organetto_tq_1p6ghz: 30 passed; not applicable: frozen, antenna, levels,
faults`, with the lock compared, the record 22 of 22 within tolerance and
every project check passing; make ran no stage again, because every input
stamp was equal. Release 1.2 (runs 20 and 21) stays signed off at 1.41 GHz
and is rebuilt from its own commit, as described below. The runs are listed
in [runs/runs.rst](runs/runs.rst), and the timing table that decided the RTL
stages is in [runs/22_grade_table.rst](runs/22_grade_table.rst).

## Targets and results

The figures of release 2.0 come from run 25 (commit 7bb2742, judged again as
the release at commit 0e443d7 in run 26), and those of release 1.2 from run
20 (commit ba2c573), unless named otherwise. The limits are those of release
2.0. Power and drop rest on the SRAMs' typical-only views and are estimates.

| Target | Limit | Release 1.2, run 20 | Release 2.0, run 25 | Source |
|---|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, 21 ps uncertainty | 625 ps (1.2: 709 ps) | +8.7 ps at 709 ps | +5.7 ps at 625 ps | sign-off |
| Hold at SS and FF, both modes, 8 ps uncertainty | no violation | +17.9 ps SS, +5.8 ps FF | +11.9 ps SS, +1.3 ps FF | sign-off |
| Port budgets | 284, 284, 320, 390 ps; 5 ns on the ring | met | met; `lvl_` outputs 82.8 ps to spare | sign-off |
| Throughput | 8 samples per cycle, 12.8 Gsample/s | 8.000, 11.283 Gsample/s | 8.000, 12.8 Gsample/s | bench, `+test=workload` |
| Latency, last row in to last row out | 120 cycles (aim 110) | 97 cycles | 102 cycles | bench, every run without back-pressure |
| Interface cycle counts | as release 1.2 | 2,118 cycles to `in_ready` | 2,118 cycles to `in_ready`, every count of the locked bench | bench |
| Outline | 2:1 at 63% | 318.60 x 161.46 um die | 332.10 x 168.21 um die, utilization 0.626 (327.78 x 163.89 um core) | floorplan check |
| Pin sides and order | north: rows in, rec, read port, levels; west: ring, clocks | as planned | unchanged | floorplan check |
| SLVT share | at most 25% of cells | 1.32% | 2.12% (3,771 cells on late paths) | `check_slvt` |
| Main-clock skew | 60 ps over every sink | 50.1 ps | 44.5 ps, insertion 295.9 to 340.4 ps | `check_skew` |
| Signal layers | M2 to M7 | M2 to M7 | M2 to M7 | `check_rules` |
| Reserved M6 and M7 tracks | every fourth track free | 631 and 1,245 free | 658 and 1,298 free | floorplan check |
| Technology rules in the routed database | no violation | none | none | `check_rules`, sign-off |
| Router violations, overflow | none | 0, 0 | 0, 0 | flow |
| Static IR drop | 2% per rail | 1.04% VDD, 1.27% VSS | 1.00% VDD, 0.92% VSS | sign-off |
| DRC, LVS | clean | clean | clean | sign-off |
| Power at the workload | reported, no limit | 185.4 mW | 223.1 mW | sign-off, typical corner |
| Synthesized cells | at most 170,000 | 144,967 | 158,017 | sign-off |
| Coverage, mutants | 90%; 85% and 70% | 97.8%, 96.4%; 30 of 30, 19 of 20 | 98.1%, 96.7%; 29 of 30, 19 of 20 | sign-off |

The 2.0 layout draws 223.1 mW at the workload, against 185.4 mW for release
1.2: SRAMs 120.1 mW (105.5 mW in 1.2), registers 56.1 mW (41.9), clock
network 19.2 mW (14.7) and other logic 27.6 mW (23.3), with 2.58 mW of
leakage (2.57) (specification, section 1.7, and integration notes, section
7).

## Open items

Nothing stands in [signoff/pending](signoff/pending). What remains open is
listed below with its figure and reason.

- The worst hold path at the fast corner, `lvl_ready` into its port
  flops, has +1.3 ps in sign-off's timing and about 4 ps in the flow's.
  The same net feeds the enable of the `lvl_` data gate, the worst setup
  path, so the routed repair adds no delay to it (run 24).
- After placement, before the clock tree, setup at the slow corner was
  -40.2 ps, 6.4% of the period, against about 5% in the plan, in the row
  pass's first stage and the quantizer's slices. Placement uses RVT and LVT
  alone, and the SLVT swaps after the tree close it (runs 24 and 25).
- The valid and ready flops at the `clk` output pins clear on `rst_n`
  itself. The sign-off crossing check takes that entry on its written
  reason and does not verify it (scheme `other`).
- Chain 7, on `ring_clk`, shifts inverted (639 flops); chains 0 to 6 do
  not. The scan check and the integration notes give each chain's
  polarity.
- The lane clock-gate enable stuck at 1 survives the sign-off mutant
  check, as in every release; the project's `check_lane_clock` fails on
  it. One general mutant, bit 20 of the reduced sum in the dequantizer's
  third stage, also survives: no input reaches it (specification, section
  10.1).
- Coverage misses 18 branches of 540, as in release 1.2: 12 in the
  rounding offset function of the package, 4 in its position-class
  function and 2 in the commit crossing (a request withdrawn during the
  hold, and the state machine's default). The runs use every R; why the
  functions' branches count as not reached was not examined.
- The sign-off equivalence of RTL and netlist is not a full proof: the
  next states of 1,342 of 42,675 registers rest on 64 random runs of
  20,000 cycles. The project's equivalence check proves the final netlist
  equal to the RTL.
- The sign-off DRC deck judged only part of the die, and 69,162 markers
  in rules that stock blocks break too were not judged.
- No block can exercise the range checks of horizontal e0 and e2, and the
  testbench's other known weaknesses are listed in the specification,
  section 10.1.
- The synthesized size is 1.9 times the planned 85,000 cells, under the
  grade's ceiling of 170,000. The kit's scan flops have only an inverted
  output, so each register also costs an inverter.
- Make decides stages by the content of their inputs. The stamps do not see
  a change to a rule's own command line in a make file, nor a new version
  of an installed tool: delete the stage's stamp to rerun it. The copy of
  the repaired views back over the final names still follows the dates of
  two databases that make writes in the build folder.
- The power figures rest on the SRAM views, which charge a disabled port's
  clock edge like an enabled one.

## Hand-off views

`make views` builds, from the final layout, the GDS, the netlist, the LEF
abstract, SPEF at maximum and minimum RC, Liberty at the slow and the fast
corner (each in a session of its own), and SDC of both modes at each corner
into build/flow/views/, and reads each one back. The abstract and both
timing models of release 2.0 are committed in [views/](views/), and
sign-off holds them equal to the ones just built. Those of release 1.2 stay
in [views/release_1_2/](views/release_1_2/) and those of release 1.1 in
[views/release_1_1/](views/release_1_1/).
[doc/integration.rst](doc/integration.rst) lists the views and what
changed for the top.

## Releases

Release 2.0 is this checkout: `make signoff` rebuilds it from a clean build
folder. Release 1.2 is rebuilt from its last commit, 60093e6, whose design,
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
locked files are now those of release 2.0, so their lock check cannot pass
in a worktree beside the locked files (this was reasoned from the files,
not run). Runs 20 and 12 were made in clones away from them, where it reads
N/A.

## Tools

The project needs these installed tools: the sign-off command `signoff`
(which judges the design; only its SIGNOFF PASS counts as signed off),
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD for the worst-path and SRAM
clock tables, KLayout for pictures and the GDS, Verilator for the testbench
checks and the lane bench, and Python 3.

## Use

The test command, which CI runs, is

    make ci

It checks the lock, the design description, every bench run, coverage and
mutants under the sign-off command with the grade's configuration
(signoff/organetto_tq_1p6ghz.toml), runs the model's unit tests and the
lane bench, builds the
flow at full size through routing and the GDS (failing on negative slack or
a router violation that signoff/pending does not list), runs every project
check (skew, SLVT share, the technology rules, scan shift, four-state
reset, equivalence, clock slew, lane clocks, SRAM gates, floorplan targets)
with its self-test, and the sign-off command's early checks on the placed
layout. CI of commit d7cebe2, run from a fresh clone with an empty HOME,
passed all 9 of its steps in 17 minutes; there the lock check reads N/A, as
no locked files lie beside that clone.

`make signoff` rebuilds every stage from a clean build folder, builds the
GDS, the picture and the views, and runs the whole sign-off command and
every project check (59 minutes with 8 cores in run 25, before the lane
bench joined the checks). `RECORD=1` writes runs/signoff.csv, and
`RELEASE=1` applies the release bars; `make signoff_run` runs the
sign-off command and the checks on the layout as it stands. The stages are
`make synth floorplan place cts global_route route final eco gds views`,
the checks `make checks check_floorplan` and `make checks_selftest`, the
failing endpoints by unit `make timing_table` (any database by
`TABLE_DB=`), the lane bench `make lane_bench`, the worst-path tables of a
sign-off run `make worst_paths`, the SRAM clock pins with their buffers and
gates `make sram_clocks`, the power tables `python3 scripts/power_table.py
build/signoff/organetto_tq_1p6ghz`, and `python3 model/gen_cases.py`
writes the vectors in `tests/cases/`.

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
