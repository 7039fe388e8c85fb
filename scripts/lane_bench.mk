# ============================================================================
# lane_bench.mk    Cycles per block of one lane
# ============================================================================

# LANE_BENCH_RTL points the bench at another copy of the RTL, and
# LANE_BENCH_ARGS adds plusargs to both runs (for example
# +max_cycles_per_block=33.5).
LANE_BENCH_DIR     = build/lane_bench
LANE_BENCH_RTL    ?= rtl
LANE_BENCH_ARGS   ?=
LANE_BENCH_SOURCES = $(LANE_BENCH_RTL)/tq_pkg.sv \
                     $(filter-out %/tq_pkg.sv,$(sort $(wildcard $(LANE_BENCH_RTL)/*.sv)))
LANE_BENCH_MODELS  = tb/cells/ICGx1_ASAP7_75t_R.sv $(wildcard tb/macros/*.sv)
LANE_BENCH_BUILD   = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                     --top-module lane_bench_tb -j 4 -o bench
LANE_BENCH_MODES   = 1 2

.PHONY: lane_bench

lane_bench:
	rm -rf $(LANE_BENCH_DIR) && mkdir -p $(LANE_BENCH_DIR)
	$(LANE_BENCH_BUILD) --Mdir $(LANE_BENCH_DIR)/obj $(LANE_BENCH_SOURCES) $(LANE_BENCH_MODELS) \
	  scripts/lane_bench_tb.sv > $(LANE_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(LANE_BENCH_DIR)/build.log; echo "lane_bench: FAIL, the bench did not build"; exit 1; }
	status=0; \
	  for mode in $(LANE_BENCH_MODES); do \
	    log=$(LANE_BENCH_DIR)/mode$$mode.log; \
	    $(LANE_BENCH_DIR)/obj/bench +mode=$$mode $(LANE_BENCH_ARGS) > $$log 2>&1 || status=1; \
	    grep -E '^(lane bench|FIGURE|LANE BENCH)' $$log; \
	    grep -q '^LANE BENCH PASS' $$log || status=1; \
	  done; \
	  test $$status -eq 0 && echo "lane_bench: PASS" || { echo "lane_bench: FAIL"; exit 1; }
