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
`organetto_tq`, in SystemVerilog for ASAP7 at 1.41 GHz.

![Routed layout of run 12: the four lanes, the top logic and the SRAMs](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the notes for the encoder top in
[doc/integration.rst](doc/integration.rst).

## Status

The design is signed off. Run 12, a whole `make signoff RECORD=1` from a
fresh clone of commit b41bbd3, gave SIGNOFF PASS with every project check
passing, and wrote [runs/signoff.csv](runs/signoff.csv). Run 13, the release
run with `--release` on the same layout at commit 8e2c3e1, passed the
release bars with every project check passing (SIGNOFF PASS, 30 passed, the
record check within tolerance of runs/signoff.csv). The figures below come
from run 12 unless named otherwise, and the runs are listed in
[runs/runs.rst](runs/runs.rst).

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV | 709 ps | +15.1 ps worst setup slack | run 12, sign-off |
| Hold at SS and FF, both modes | no violation | +23.1 ps SS, +7.4 ps FF | run 12, sign-off |
| Throughput | 8 samples per cycle, 11.28 Gsample/s | 8.000 samples per cycle, 11.283 Gsample/s | bench, `+test=workload` |
| Latency, last row in to last row out | 120 cycles | 97 cycles (worst block) | bench, every run without back-pressure |
| Outline | 2:1 at 63% | 0.500 at 0.630 (314.28 x 157.14 um core, 318.60 x 161.46 um die) | floorplan, run 12 |
| Pin sides and order | north: rows in, rec, read port, levels; west: ring, clocks | as planned | floorplan check |
| SLVT share | at most 25% of cells | 0% | run 12, `check_slvt` |
| Main-clock skew | 60 ps | 34.9 ps over every sink of clk, SRAM clock pins included | run 12, `check_skew` |
| Signal layers | M2 to M7 | M2 to M7 | run 12, `check_rules` |
| Reserved M6 and M7 tracks | every fourth track free over the block | 631 and 1,245 tracks free, no shape within the spacing a wire on them needs | run 12, `check_rules`, abstract |
| Technology rules in the routed database | no violation | none: padding, reserved tracks, trunk layers | run 12, `check_rules` |
| Router violations, overflow | none | 0, 0 | run 12 |
| Static IR drop | 2% per rail | 1.19% VDD, 1.50% VSS (estimate: typical-only SRAM views) | run 12, sign-off |
| DRC, LVS | clean | clean | run 12, sign-off |
| Power at the workload | none set | 220.2 mW at the typical corner (estimate) | run 12, sign-off |
| Size | about 85,000 cells (plan) | 143,657 synthesized | run 12, sign-off |

## Open items

Nothing stands in [signoff/pending](signoff/pending). What remains open is
listed below with its figure and reason.

- The lane clock-gate enable stuck at 1 survives the sign-off command's
  mutant check (30 of 30 general and 19 of 20 control mutants caught in run
  13, bars 26 and 14). The change costs power only. The sign-off bench may
  watch only the ports, and the command's proof that would set the mutant
  aside does not finish on this design. The project's `check_lane_clock`
  fails on that change.
- No block can exercise the range checks of horizontal e0 and e2, which are
  bounded below the range, and none was found for eleven other horizontal
  outputs in a search of 270 s per output (specification, section 2.9).
- The sign-off equivalence of RTL and netlist is not a full proof: 1,573 of
  107,787 compare points, SRAM write data among them, rest on 20,000 random
  cycles (run 12).
- The sign-off DRC deck ran on 109 of the die's 544 windows, and 63,714
  markers in 14 rules that stock blocks break too were not judged (run 12).
- The synthesized size is 1.7 times the planned 85,000 cells. The kit's scan
  flops have only an inverted output, so each register also costs an
  inverter, and three lanes would miss the throughput target, so the
  specification corrects the planned size rather than the lane count.
- The router's uncounted spacing findings beside supply pads and
  reserved-track blockages (19,583 on the two-cut grid of run 11) are gone
  with the single-cut stacks of run 12. The router's message is quoted in
  [tools/README.rst](tools/README.rst).

## Hand-off views

`make views` builds, from the final layout, the GDS, the netlist, the LEF
abstract, SPEF at maximum and minimum RC, Liberty at the slow and the fast
corner, and SDC of both modes at each corner into build/flow/views/, and
reads each one back. The abstract and both timing models are committed in
[views/](views/), and sign-off holds them equal to the ones just built.
[doc/integration.rst](doc/integration.rst), section 9, lists the views and
their corners.

## Release 1.0

Release 1.0 holds the frozen RTL (commit e604df9), the testbench and model,
the constraints of both modes, the flow from synthesis to the ECO stage and
the views, the sign-off configuration with the locked limits, the committed
abstract and timing models, and the documents, all at the commit that carries this README. The sign-off
command judged the release at commit 8e2c3e1. Later commits change the
documents, the track count of the rules check's report and the damage of the
equivalence self-test, and none of them the design, the flow or sign-off.
Its layout is the one that run 12 built and signed off, which `make signoff`
rebuilds from a clean checkout, within the record's tolerance of
runs/signoff.csv. Run 13 applied the release bars to it: `SIGNOFF PASS organetto_tq: 30
passed; not applicable: frozen, antenna, levels, faults`.

## Tools

The project needs these installed tools: the sign-off command `signoff`
(which judges the design; only its SIGNOFF PASS counts as signed off),
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD for the worst-path tables,
KLayout for pictures and the GDS, Verilator, and Python 3.

## Use

The test command, which CI runs, is

    make ci

It checks the lock, the design description, every bench run, coverage and
mutants under the sign-off command, runs the model's unit tests, builds the
flow at full size through the ECO stage and the GDS (failing on negative
slack or a router violation), runs every project check (skew, SLVT share, the
technology rules, scan shift, four-state reset, equivalence, lane clocks,
floorplan targets) with its self-test, and the sign-off command's early
checks on the placed layout. It takes about 13 minutes.

`make signoff` rebuilds every stage from a clean build folder to the GDS and
the views, runs the whole sign-off command and every project check (about 82
minutes with four cores). `RECORD=1` writes runs/signoff.csv, and
`RELEASE=1` applies the release bars. `make signoff_run` runs the sign-off
command and the checks on the layout as it stands. Single stages are
`make synth floorplan place cts global_route route final eco gds views`, the
checks `make checks` and `make checks_selftest`, the worst-path tables of a
sign-off run `make worst_paths`, and `python3 model/gen_cases.py` writes the
vectors in `tests/cases/`.
