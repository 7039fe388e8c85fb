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
the clocks of 19 SRAM ports in the cycles in which they are idle, and is a
drop-in replacement for release 1.0.

![Routed layout of run 16, release 1.1: the four lanes, the top logic and the SRAMs](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the notes for the encoder top in
[doc/integration.rst](doc/integration.rst).

## Status

Release 1.1 is signed off and draws 184.9 mW at the workload, against 220.2 mW
for release 1.0 and the 190 mW aim. Run 16, a whole `make signoff RECORD=1`
from a fresh clone of commit b4457db, gave SIGNOFF PASS with every project
check passing, and wrote [runs/signoff.csv](runs/signoff.csv). Run 17, the
release run with `RELEASE=1` on the same layout at commit 3e6e894, passed the
release bars with every project check passing: `SIGNOFF PASS organetto_tq: 30
passed; not applicable: frozen, antenna, levels, faults`, every figure within
tolerance of its record. Release 1.0 (runs 12 and 13) stays buildable from its
commit, as described below. The runs are listed in
[runs/runs.rst](runs/runs.rst).

## Targets and results

The figures of release 1.0 come from run 12 (commit b41bbd3, judged again as
the release at commit 8e2c3e1 in run 13) and those of release 1.1 from run 16
(commit b4457db), unless named otherwise.

| Target | Limit | Release 1.0, run 12 | Release 1.1, run 16 | Source |
|---|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV | 709 ps | +15.1 ps worst setup slack | +12.9 ps | sign-off |
| Hold at SS and FF, both modes | no violation | +23.1 ps SS, +7.4 ps FF | +24.6 ps SS, +8.9 ps FF | sign-off |
| Port budgets | 284, 284, 320, 390 ps; 5 ns on the ring | met | met | sign-off |
| Throughput | 8 samples per cycle, 11.28 Gsample/s | 8.000, 11.283 Gsample/s | 8.000, 11.283 Gsample/s | bench, `+test=workload` |
| Latency, last row in to last row out | 120 cycles | 97 cycles (worst block) | 97 cycles | bench, every run without back-pressure |
| Outline | 2:1 at 63% | 0.500 at 0.630 (318.60 x 161.46 um die) | the same die, core and pins | floorplan check |
| Pin sides and order | north: rows in, rec, read port, levels; west: ring, clocks | as planned | unchanged | floorplan check |
| SLVT share | at most 25% of cells | 0% | 0% | `check_slvt` |
| Main-clock skew | 60 ps | 34.9 ps | 49.9 ps, every SRAM pin through its gate | `check_skew` |
| Signal layers | M2 to M7 | M2 to M7 | M2 to M7 | `check_rules` |
| Reserved M6 and M7 tracks | every fourth track free | 631 and 1,245 free | 631 and 1,245 free | `check_rules`, abstract |
| Technology rules in the routed database | no violation | none | none, the gate-to-buffer nets on M6 and M7 | `check_rules` |
| Router violations, overflow | none | 0, 0 | 0, 0 | flow |
| Static IR drop | 2% per rail | 1.19% VDD, 1.50% VSS | 1.04% VDD, 1.27% VSS | sign-off (estimate) |
| DRC, LVS | clean | clean | clean | sign-off |
| Power at the workload | 190 mW aim for 1.1 | 220.2 mW | 184.9 mW | sign-off, typical corner (estimate) |
| SRAM gates | open on every enabled cycle | none | 19 gated pins, none closed on an enabled cycle | `check_sram_gates` |
| Size | about 85,000 cells (plan) | 143,657 synthesized | 143,013 synthesized | sign-off |

The power figures rest on the SRAMs' typical-only views, which charge a
fixed energy on every clock edge, and on the specification's fixed SRAM
loads. Run 16 splits its 184.9 mW into 105.5 mW of SRAMs (140.1 in 1.0),
41.5 mW of registers, 14.6 mW of clock network and 23.3 mW of other logic
([runs/15_first_gated_layout.rst](runs/15_first_gated_layout.rst) has the
tables of the same layout).

## Open items

Nothing stands in [signoff/pending](signoff/pending). What remains open is
listed below with its figure and reason.

- The lane clock-gate enable stuck at 1 survives the sign-off command's
  mutant check (30 of 30 general and 19 of 20 control mutants caught in run
  16, bars 85% and 70%). The change costs power only. The sign-off bench may
  watch only the ports, and the command's proof that would set the mutant
  aside does not finish on this design. The project's `check_lane_clock`
  fails on that change.
- No block can exercise the range checks of horizontal e0 and e2, which are
  bounded below the range, and none was found for eleven other horizontal
  outputs in a search of 270 s per output (specification, section 2.9).
- The sign-off equivalence of RTL and netlist is not a full proof: 1,572 of
  107,806 compare points, SRAM write data among them, rest on 20,000 random
  cycles (run 16).
- The sign-off DRC deck ran on 109 of the die's 544 windows, and 62,279
  markers in 15 rules that stock blocks break too were not judged (run 16).
- The synthesized size is 1.7 times the planned 85,000 cells. The kit's scan
  flops have only an inverted output, so each register also costs an
  inverter, and three lanes would miss the throughput target, so the
  specification corrects the planned size rather than the lane count.
- The LEF abstract of 1.1 keeps the footprint, every pin, the supply pins and
  every obstruction of 1.0 but one: the M5 obstruction holds the router's
  wires of other nets inside the pin cut-outs, and these are 8 wires in 22
  shapes in 1.1 against 6 wires in 15 shapes in 1.0. None covers a pin
  (integration notes, section 10.2).
- The power saving rests on the SRAM views, which charge a disabled port's
  clock edge like an enabled one. An SRAM that draws less on a disabled
  cycle would give a smaller saving.

## Hand-off views

`make views` builds, from the final layout, the GDS, the netlist, the LEF
abstract, SPEF at maximum and minimum RC, Liberty at the slow and the fast
corner, and SDC of both modes at each corner into build/flow/views/, and
reads each one back. The abstract and both timing models are committed in
[views/](views/), and sign-off holds them equal to the ones just built.
[doc/integration.rst](doc/integration.rst), section 9, lists the views and
their corners.

## Releases

Release 1.1 is the RTL of commit 7659bf1 (the SRAM port clock gates), the
clock-tree stage of commit 7f01f7c, and the views and documents up to commit
b4457db, from which run 16 rebuilt and signed off every stage. Later commits
add runs/signoff.csv, the run records, the documents, the table of SRAM
clock pins (`make sram_clocks`) and the tools notes, and none of them changes
the design, the flow or sign-off.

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
[tools/README.rst](tools/README.rst), OpenROAD for the worst-path and SRAM clock tables,
KLayout for pictures and the GDS, Verilator for the lane clock and SRAM gate
checks, and Python 3.

## Use

The test command, which CI runs, is

    make ci

It checks the lock, the design description, every bench run, coverage and
mutants under the sign-off command, runs the model's unit tests, builds the
flow at full size through the ECO stage and the GDS (failing on negative
slack or a router violation), runs every project check (skew, SLVT share, the
technology rules, scan shift, four-state reset, equivalence, lane clocks,
SRAM gates, floorplan targets) with its self-test, and the sign-off command's early
checks on the placed layout. From a fresh clone of commit 028c9d9, `bash .ci/run`
with an empty HOME passed its 8 steps in 17 minutes, beside a sign-off run.

`make signoff` rebuilds every stage from a clean build folder to the GDS and
the views, runs the whole sign-off command and every project check (75 minutes with
four cores in run 16). `RECORD=1` writes runs/signoff.csv, and
`RELEASE=1` applies the release bars. `make signoff_run` runs the sign-off
command and the checks on the layout as it stands. Single stages are
`make synth floorplan place cts global_route route final eco gds views`, the
checks `make checks` and `make checks_selftest`, the worst-path tables of a
sign-off run `make worst_paths`, the SRAM clock pins with their buffers and
gates `make sram_clocks`, the power tables `python3 scripts/power_table.py
build/signoff/organetto_tq`, and `python3 model/gen_cases.py` writes the
vectors in `tests/cases/`.
