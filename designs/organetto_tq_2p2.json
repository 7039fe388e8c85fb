{
  "top": "organetto_tq",
  "files": [
    "build/flow/ring/src/rtl/tq_pkg.sv",
    "build/flow/ring/src/rtl/organetto_tq.sv",
    "build/flow/ring/src/rtl/tq_clock_gate.sv",
    "build/flow/ring/src/rtl/tq_collector.sv",
    "build/flow/ring/src/rtl/tq_commit_crossing.sv",
    "build/flow/ring/src/rtl/tq_dequantizer.sv",
    "build/flow/ring/src/rtl/tq_dispatcher.sv",
    "build/flow/ring/src/rtl/tq_divider.sv",
    "build/flow/ring/src/rtl/tq_forward_butterfly.sv",
    "build/flow/ring/src/rtl/tq_forward_column.sv",
    "build/flow/ring/src/rtl/tq_forward_output.sv",
    "build/flow/ring/src/rtl/tq_forward_rotation.sv",
    "build/flow/ring/src/rtl/tq_forward_row.sv",
    "build/flow/ring/src/rtl/tq_inverse_butterfly.sv",
    "build/flow/ring/src/rtl/tq_inverse_row.sv",
    "build/flow/ring/src/rtl/tq_inverse_transpose.sv",
    "build/flow/ring/src/rtl/tq_lane.sv",
    "build/flow/ring/src/rtl/tq_lane_back.sv",
    "build/flow/ring/src/rtl/tq_lane_input.sv",
    "build/flow/ring/src/rtl/tq_level_buffer.sv",
    "build/flow/ring/src/rtl/tq_line_queue.sv",
    "build/flow/ring/src/rtl/tq_line_store.sv",
    "build/flow/ring/src/rtl/tq_list_registers.sv",
    "build/flow/ring/src/rtl/tq_quantizer.sv",
    "build/flow/ring/src/rtl/tq_ram_256x128.sv",
    "build/flow/ring/src/rtl/tq_ram_256x64.sv",
    "build/flow/ring/src/rtl/tq_rec_buffer.sv",
    "build/flow/ring/src/rtl/tq_regfile_64x64.sv",
    "build/flow/ring/src/rtl/tq_reset_sync.sv",
    "build/flow/ring/src/rtl/tq_ring_stage.sv",
    "build/flow/ring/src/rtl/tq_scaling_list.sv",
    "build/flow/ring/src/rtl/tq_slice_bwd.sv",
    "build/flow/ring/src/rtl/tq_slice_fwd.sv",
    "build/flow/ring/src/rtl/tq_slice_out.sv",
    "build/flow/ring/src/rtl/tq_sync.sv",
    "build/flow/ring/src/rtl/tq_table_builder.sv",
    "build/flow/ring/src/rtl/tq_vertical_pass.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "organetto_tq_tb",
    "files": [
      "build/flow/ring/src/tb/tq_ref_pkg.sv",
      "build/flow/ring/src/tb/organetto_tq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stall_rec +seed=2",
      "+test=stall_lvl +seed=3",
      "+test=stall_nbr +seed=4",
      "+test=reset_clk +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_ring +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=commit +seed=8",
      "+test=extremes +seed=9",
      "+test=line +seed=10",
      "+test=random +seed=11",
      "+test=known +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tq_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gsample_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.264, clause 8.5.13 (scaling and transformation process for residual 8x8 blocks)",
      "clash-protocols, module Protocols.Df (registerFwd, registerBwd)"
    ]
  }
}
