# ============================================================================
# organetto_tq_1p6ghz.limits.toml    Sign-off limits of the 1.6 GHz grade
# ============================================================================

kind  = "block"
kit   = "asap7"

# Ceiling on synthesized cells, twice the planned 85,000
cells = 170000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer   = "M7"

# SRAM power for static IR drop, mW per instance, scaled from 1.41 to 1.6 GHz
# and rounded up
[power.macro_mw]
fakeram_256x128   = 4.6
fakeram_256x64    = 2.9
fakeregfile_64x64 = 2.3

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.625
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.021]

# ----------------------------------------------------------------------------
# Link budgets
# ----------------------------------------------------------------------------

# Each budget applies to both directions of its link, in ps as for 1.41 GHz.
[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.284]
output_ns = [0.0, 0.284]

[[timing.port]]
name      = "nbr_req_*"
modes     = ["func"]
input_ns  = [0.0, 0.284]
output_ns = [0.0, 0.284]

[[timing.port]]
name      = "rec_*"
modes     = ["func"]
input_ns  = [0.0, 0.284]
output_ns = [0.0, 0.284]

[[timing.port]]
name      = "nbr_rsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = "lvl_*"
modes     = ["func"]
input_ns  = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_samples_per_cycle"
min    = 8.0

[[goal]]
figure = "throughput_gsample_per_s"
value  = "bench_samples_per_cycle / period_ns"
min    = 12.8

[[goal]]
figure = "bench_max_latency_cycles"
max    = 120

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# A 2:1 core; the die area at 63% utilization is held by the floorplan check
[[goal]]
figure = "core_aspect"
value  = "core_height_um / core_width_um"
min    = 0.495
max    = 0.505
