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

![Routed layout: the four lanes, the top logic and the SRAMs](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the notes for the encoder top in
[doc/integration.rst](doc/integration.rst).

## Targets and results

The figures below come from the frozen RTL (commit e604df9), the top-level
bench under the sign-off command, and the runs in [runs/](runs/runs.rst):
run 09 is the final layout (reworked grid and the ECO stage), run 08 the
whole sign-off run on the layout before it, and run 10 the sign-off run on
the final layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV | 709 ps | +1.2 ps worst setup slack in sign-off (+0.1 ps in the flow) | runs 10 and 09 |
| Hold at SS and FF, both modes | no violation | +29.1 ps SS, +7.7 ps FF in sign-off | run 10 |
| Throughput | 8 samples per cycle, 11.28 Gsample/s | 8.000 samples per cycle, 11.28 Gsample/s | bench, `+test=workload` |
| Latency, last row in to last row out | 120 cycles | 97 cycles (worst block) | bench, every run without back-pressure |
| Outline | 2:1 at 63% | 0.500 at 0.630 (314.3 x 157.1 um core) | run 07 |
| Pin sides and order | north: rows in, rec, read port, levels; west: ring, clocks | as planned | floorplan check |
| SLVT share | at most 25% of cells | 0% | `check_slvt` |
| Main-clock skew | 60 ps | 34.8 ps over every sink of clk, SRAM clock pins included | run 09, `check_skew` |
| Signal layers | M2 to M7 | M2 to M7 | run 09, `check_rules` |
| Technology rules in the routed database | no violation | none: padding, reserved tracks, trunk layers | run 09, `check_rules` |
| Router violations, overflow | none | 0, 0 | run 09 |
| Static IR drop | 2% per rail | 1.46% VDD, 1.41% VSS | run 10 |
| DRC, LVS | clean | clean | runs 08 and 10 |
| Size | about 85,000 cells (plan) | 143,676 synthesized | run 07 |

## What is closed and what is open

The RTL, the reference model and the top-level bench are complete: every
bench run passes on the RTL, coverage reaches 98.9% of lines and 98.7% of
branches, and the mutant bars are met. The flow runs from RTL to GDS at full
size in about 10 minutes, and its final report meets setup and hold at both
corners. The whole sign-off run (run 08) passed 25 checks, slack in both modes at
both corners among them; its two configuration misses were listed and pass
alone on the same layout, and its static drop miss was fixed by the grid
rework of run 09. Run 10 repeated every layout check on the final layout,
and each passed but for the stale pending rows of the drop. The design is
not signed off: no whole run has passed yet, the figures file that the
record check needs is not yet written, and the open items stand in
[signoff/pending](signoff/pending) with their figures.

The RTL is frozen at commit e604df9, with the outline that froze with it:
a 314.28 by 157.14 um core (die 318.60 by 161.46 um) at 63% utilization and
2:1. Later RTL changes need a reason from a report, a review or a failing
test.

The design is 1.7 times the planned cell count at the planned four lanes.
Its flip-flops have only an inverted output, so each kept register also
costs an inverter. Three lanes would miss the throughput target, so the
planned size is corrected in the specification rather than the lane count.

## Tools

The project needs these installed tools: the sign-off command `signoff`
(which judges the design; only its SIGNOFF PASS counts as signed off),
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD and KLayout for pictures and the
GDS, Verilator, and Python 3.

## Use

The test command, which CI runs, is

    make ci

It checks the lock, the design description, every bench run, coverage and
mutants under the sign-off command, runs the model's unit tests, builds the
flow at full size through routing and GDS (failing on negative slack or a
router violation that signoff/pending does not list), runs every project
check (skew, SLVT share, the technology rules, scan shift, four-state reset,
equivalence, floorplan targets) and the sign-off command's early checks on
the placed layout. It takes about 13 minutes.

`make signoff` rebuilds every stage from a clean build folder to GDS, runs
the whole sign-off command and every project check. Single stages are
`make synth floorplan place cts global_route route final gds`, the checks
`make checks` and `make checks_selftest`, and `python3 model/gen_cases.py`
writes the vectors in `tests/cases/`.
