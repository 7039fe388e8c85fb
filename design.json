{
  "top": "organetto_tq",
  "files": ["rtl/tq_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "organetto_tq_tb",
    "files": ["tb/organetto_tq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/tq_model.py",
  "macros": ["fakeregfile_64x64", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "throughput_gsample_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ITU-T H.264, clause 8.5.13 (scaling and transformation process for residual 8x8 blocks)", "clash-protocols, module Protocols.Df (registerFwd, registerBwd)"]}
}
