# Organetto-TQ

Organetto-TQ is the luma 8x8 transform, quantization and reconstruction
pipeline of an H.264 High 4:2:2 Intra encoder for 10-bit video. A dispatcher
deals 8x8 blocks round-robin to four identical lanes, and each lane forms the
residual, runs the forward integer transform, quantizes with multipliers built
from the intra luma 8x8 scaling list, dequantizes, runs the inverse transform
in the standard's order and reconstructs. A collector returns reconstructed
rows and level rows in issue order, and a neighbor-line store keeps the bottom
pixels of the last macroblock row for the predictor. The scaling list arrives
over the chip's register ring on its own clock. The block is one flat level,
`organetto_tq`, in SystemVerilog for ASAP7 at 1.41 GHz. Release 1.1 gates
the clocks of 19 SRAM ports in the cycles in which they are idle. Release 1.2
makes the quantizer's rounding offset programmable through a ring register,
and is made as a functional ECO on the signed-off layout of release 1.1, of
which it is a drop-in replacement.

![Routed layout of run 20, release 1.2: the four lanes, the top logic and the SRAMs](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the notes for the encoder top in
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.2 is signed off on its ECO layout: run 20, a whole `make signoff
RECORD=1` from a fresh clone of commit ba2c573, rebuilt the release 1.1
layout, applied the ECO and its repair, and gave `SIGNOFF PASS
organetto_tq_eco: 29 passed; not applicable: lock, antenna, levels, faults,
record`, with every project check passing, and wrote its figures into
[runs/signoff.csv](runs/signoff.csv). The lock read N/A in run 20 only
because that clone lay where no locked files are beside it. Run 21, the release run
with `RELEASE=1` on the same layout at commit b3e6016, from a clone beside
the locked files, passed the release bars with every project check passing:
`SIGNOFF PASS organetto_tq_eco: 31 passed; not applicable: antenna, levels,
faults`, the lock compared and every figure within tolerance of its record.
The ECO added 6,033 cells, removed 5,565 and moved none of release 1.1, and
the layout draws 185.4 mW at the workload with the new register at 0, 0.3%
over release 1.1. Release 1.1 (runs 16 and 17) is rebuilt and signed off in
this checkout by `make signoff_1_1`, and release 1.0 (runs 12 and 13) from
its commit, as described below. The runs are listed in
[runs/runs.rst](runs/runs.rst).

## Targets and results

The figures of release 1.0 come from run 12 (commit b41bbd3, judged again as
the release at commit 8e2c3e1 in run 13), those of release 1.1 from run 16
(commit b4457db) and those of release 1.2 from run 20 (commit ba2c573),
unless named otherwise.

| Target | Limit | Release 1.0, run 12 | Release 1.1, run 16 | Release 1.2, run 20 | Source |
|---|---|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV | 709 ps | +15.1 ps worst setup slack | +12.9 ps | +8.7 ps; +10.3 ps through the slice-0 sum | sign-off |
| Hold at SS and FF, both modes | no violation | +23.1 ps SS, +7.4 ps FF | +24.6 ps SS, +8.9 ps FF | +17.9 ps SS, +5.8 ps FF | sign-off |
| Port budgets | 284, 284, 320, 390 ps; 5 ns on the ring | met | met | met | sign-off |
| Throughput | 8 samples per cycle, 11.28 Gsample/s | 8.000, 11.283 Gsample/s | 8.000, 11.283 Gsample/s | 8.000, 11.283 Gsample/s | bench, `+test=workload` |
| Latency, last row in to last row out | 120 cycles | 97 cycles (worst block) | 97 cycles | 97 cycles | bench, every run without back-pressure |
| Outline | 2:1 at 63% | 0.500 at 0.630 (318.60 x 161.46 um die) | the same die, core and pins | the same die, core, pins and abstract | floorplan check |
| Pin sides and order | north: rows in, rec, read port, levels; west: ring, clocks | as planned | unchanged | unchanged | floorplan check |
| SLVT share | at most 25% of cells | 0% | 0% | 1.32% (2,123 cells on late paths) | `check_slvt` |
| Main-clock skew | 60 ps | 34.9 ps | 49.9 ps, every SRAM pin through its gate | 50.1 ps | `check_skew` |
| Signal layers | M2 to M7 | M2 to M7 | M2 to M7 | M2 to M7 | `check_rules` |
| Reserved M6 and M7 tracks | every fourth track free | 631 and 1,245 free | 631 and 1,245 free | 631 and 1,245 free | `check_rules`, abstract |
| Technology rules in the routed database | no violation | none | none, the gate-to-buffer nets on M6 and M7 | none | `check_rules` |
| Router violations, overflow | none | 0, 0 | 0, 0 | 0 violations (ECO routes incrementally) | flow |
| Static IR drop | 2% per rail | 1.19% VDD, 1.50% VSS | 1.04% VDD, 1.27% VSS | 1.04% VDD, 1.27% VSS | sign-off (estimate) |
| DRC, LVS | clean | clean | clean | clean | sign-off |
| Power at the workload | 190 mW aim for 1.1; at most 186.7 mW for 1.2 | 220.2 mW | 184.9 mW | 185.4 mW | sign-off, typical corner (estimate) |
| SRAM gates | open on every enabled cycle | none | 19 gated pins, none closed on an enabled cycle | 19 gated pins, none closed on an enabled cycle | `check_sram_gates` |
| ECO on the 1.1 layout | no kept cell moved; at most 8,000 cells added | | | 0 moved, 6,033 added, 5,565 removed | sign-off |
| Release 1.1 results at R = 0 | the 1.1 testbench passes unchanged | | | 12 of 12 runs | `check_bench_1_1` |
| Size | about 85,000 cells (plan) | 143,657 synthesized | 143,013 synthesized | 144,967 synthesized | sign-off |

The power figures rest on the SRAMs' typical-only views, which charge a
fixed energy on every clock edge, and on the specification's fixed SRAM
loads. Run 20 splits its 185.4 mW into 105.5 mW of SRAMs (the figure of 1.1),
41.9 mW of registers, 14.7 mW of clock network and 23.3 mW of other logic,
against 41.5, 14.6 and 23.3 mW in run 16 (specification, section 1.6).

## Open items

Nothing stands in [signoff/pending](signoff/pending). What remains open is
listed below with its figure and reason.

- The lane clock-gate enable stuck at 1 survives the sign-off command's
  mutant check (30 of 30 general and 19 of 20 control mutants caught in run
  20, bars 85% and 70%), as in releases 1.0 and 1.1. The change costs power
  only. The sign-off bench may watch only the ports, and the command's proof
  that would set the mutant aside does not finish on this design. The
  project's `check_lane_clock` fails on that change.
- A survey of 85 mutants of the changed RTL lines left, besides two that are
  the same logic and two on a table bit that nothing reads, the low bit of
  the R = 0 offset at QP / 6 of 8 and 10 (no DC sum reaches that rounding
  boundary) and the inverted `table_write_held` condition in the lane's
  table write path, which passes every run and seed and for which no proof
  was run. The testbench's other known weaknesses are listed in the
  specification, section 10.1.
- Coverage of the patched RTL fell to 97.8% of lines and 96.4% of branches
  (98.9% and 98.7% for release 1.1, specification section 10.1), above the
  bars of 90%. Of the 18 branches that run 21's coverage output lists as not
  covered, 12 lie in the new offset function of the package (its test of R
  and its table of 1/3 offsets), 4 in the package's position-class function
  and 2 in the commit crossing (a request withdrawn during the hold, and the
  state machine's default). The runs use every R at QP from 0 to 63; why
  the coverage counts the offset function's branches as not reached was not
  examined.
- No block can exercise the range checks of horizontal e0 and e2, which are
  bounded below the range, and none was found for eleven other horizontal
  outputs in a search of 270 s per output (specification, section 2.9).
- The sign-off equivalence of RTL and netlist is not a full proof: 1,589 of
  108,331 compare points, SRAM write data among them, rest on 20,000 random
  cycles (run 20).
- The sign-off DRC deck ran on 109 of the die's 544 windows, and 62,803
  markers in 15 rules that stock blocks break too were not judged (run 20).
- The synthesized size is 1.7 times the planned 85,000 cells. The kit's scan
  flops have only an inverted output, so each register also costs an
  inverter, and three lanes would miss the throughput target, so the
  specification corrects the planned size rather than the lane count.
- The setup slack of release 1.2 is +8.7 ps, against +12.9 ps for release
  1.1; the repair reached it by giving 2,123 cells on late paths the SLVT
  flavour of their size, within the SLVT limit of 25% of cells.
- Run 21, in a clone beside an existing build folder, rebuilt both
  layouts because make then decided the stages by file dates
  ([runs/21_release.rst](runs/21_release.rst)). Make now decides them by
  the content of their inputs (see Use below), but the stamps do not see a
  change to a rule's own command line in a make file, nor a new version of
  an installed tool. Such a stage is rerun by deleting its stamp. Only the
  copy of the repaired views back over the final names still follows file
  dates, those of two databases that make writes in the build folder.
- The ECO stages repeat parts of the release 1.1 stages (reading the
  design, the repair and reroute steps), which stay frozen so that the
  release 1.1 layout is rebuilt byte for byte.
- The LEF abstract of 1.1 and 1.2 keeps the footprint, every pin, the
  supply pins and every obstruction of 1.0 but one: the M5 obstruction holds
  the router's wires of other nets inside the pin cut-outs, and these are 8
  wires in 22 shapes in 1.1 against 6 wires in 15 shapes in 1.0. None covers
  a pin (integration notes, section 10.2).
- The power saving of 1.1 rests on the SRAM views, which charge a disabled
  port's clock edge like an enabled one. An SRAM that draws less on a
  disabled cycle would give a smaller saving.

## Hand-off views

`make rounding_views` builds, from the release 1.2 layout, the GDS, the
netlist, the LEF abstract, SPEF at maximum and minimum RC, Liberty at the
slow and the fast corner, and SDC of both modes at each corner into
build/flow/rounding/views/, and reads each one back. The abstract and both
timing models are committed in [views/](views/), and sign-off holds them
equal to the ones just built. Those of release 1.1 stay in
[views/release_1_1/](views/release_1_1/), and `make views` builds them from
the release 1.1 layout. [doc/integration.rst](doc/integration.rst), sections
9 and 11, lists the views and what changed in release 1.2.

## Releases

Release 1.2 is the patch of eco/ on the released RTL and testbench, and the
ECO stages, configuration and views up to commit ba2c573, from which run 20
rebuilt the release 1.1 layout, applied the ECO and signed it off. Later commits add runs/signoff.csv, the
run records, the documents, the model's tests, the power table's choice of
limits file and the tools notes, and none of them changes the design, the
flow or sign-off.

Release 1.1 is rebuilt and signed off in this checkout by

    make signoff_1_1

which builds the layout of run 16 byte for byte (its final DEF has the MD5
sum 9404d8ef40bcaa8155765de2a4749aec) and runs its own configuration,
signoff/organetto_tq.toml, and the project checks on it. Its commit,
c3f55e9, rebuilds it too, as `make signoff` there.

Release 1.0 is rebuilt from its commit, 8e2c3e1, in a checkout of its own,
for example

    git worktree add ../organetto-1.0 8e2c3e1
    cd ../organetto-1.0
    make signoff

which rebuilds the layout of run 12 within the record's tolerance of that
commit's runs/signoff.csv. Run 13 applied the release bars to it:
`SIGNOFF PASS organetto_tq: 30 passed; not applicable: frozen, antenna,
levels, faults`.

## Tools

The project needs these installed tools: the sign-off command `signoff`
(which judges the design; only its SIGNOFF PASS counts as signed off),
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD for the worst-path and SRAM
clock tables, KLayout for pictures and the GDS, Verilator for the testbench
checks, and Python 3.

## Use

The test command, which CI runs, is

    make ci

It applies the patches of eco/, checks the lock, the design description,
every bench run, coverage and mutants of release 1.2 under the sign-off
command, runs the model's unit tests, builds the release 1.1 flow and the
ECO at full size through routing and the GDS (failing on negative slack or a
router violation), runs every project check on the ECO layout (skew, SLVT
share, the technology rules, scan shift, four-state reset, equivalence, lane
clocks, SRAM gates, floorplan targets and the release 1.1 testbench on the
patched RTL) with its self-test, and the sign-off command's early checks on
the ECO layout. CI of commit 4d3ed4d, run from a fresh clone
with an empty HOME, passed all 9 of its steps in 20 minutes; there the lock
check reads N/A, as no locked files lie beside that clone.

`make signoff` rebuilds the release 1.1 layout from a clean build folder,
applies the ECO and its repair, builds the GDS, the picture and the views,
and runs the whole sign-off command and every project check on the ECO
layout (88 minutes with four cores in run 20). `RECORD=1` writes
runs/signoff.csv, and `RELEASE=1` applies the release bars. `make
signoff_run` runs the sign-off command and the checks on the layout as it
stands. The release 1.1 stages are `make synth floorplan place cts
global_route route final eco gds views`, the ECO stages `make
rounding_sources rounding_synth rounding_eco rounding_repair rounding_gds
rounding_views`, the checks `make checks_rounding` and `make
checks_rounding_selftest` (`make checks` for release 1.1), and `make
rounding_frozen` writes the frozen table of the ECO configuration again
from the stages' reports. The worst-path tables of a sign-off run are `make
worst_paths`, the SRAM clock pins with their buffers and gates `make
sram_clocks`, the power tables `python3 scripts/power_table.py
build/signoff/organetto_tq_eco`, and `python3 model/gen_cases.py` writes
the vectors in `tests/cases/`.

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
