# ============================================================================
# ring_bench.mk    Testbench runs of release 2.2
# ============================================================================

# RING_BENCH_NETLIST is the gate netlist that ring_bench_1_2 runs the 1.2
# testbench on, and RING_BENCH_EXPECTED lists the runs that must fail there
# (an empty file for a 2.1 netlist, on which every run passes).
RING_BENCH_DIR       = build/ring_bench
RING_BENCH_NETLIST  ?= build/flow/ring/layout/organetto_tq.v
RING_BENCH_EXPECTED ?= tests/cases/bench_1_2_failures.txt
RING_BENCH_FAULT     = tests/faults/address_error_every_refusal.patch
RING_BENCH_THREADS   = 4

RING_BENCH_BUILD     = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                       -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                       --top-module organetto_tq_tb -j $(RING_BENCH_THREADS) -o bench
RING_BENCH_CELLS     = $(wildcard tb/cells/*.sv)
RING_BENCH_MACROS    = $(wildcard tb/macros/*.sv)
RING_BENCH_RTL       = rtl/tq_pkg.sv $(filter-out rtl/tq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RING_BENCH_TB        = tb/tq_ref_pkg.sv tb/organetto_tq_tb.sv

.PHONY: ring_bench ring_bench_fault ring_bench_1_2

# ----------------------------------------------------------------------------
# Runs of one build
# ----------------------------------------------------------------------------

# Every run of design.json, four at a time, each with the main clock's period
# added last. A run passes when its last line before the simulator's report is
# BENCH PASS and no line reports a failure. A run that ends without a verdict
# of the testbench (a crash or a time-out) is BROKEN, which no target accepts
# as a failure. $(1) is the build folder, which gets one log per run and the
# list runs.txt of PASS, FAIL and BROKEN lines.
define ring_bench_runs
	python3 -c 'import json; d = json.load(open("design.json")); period = d["clocks"][0]["period_ns"]; \
	  print("\n".join(args + " +period_ns=" + str(period) for args in d["bench"]["plusargs"]))' > $(1)/plusargs.txt
	test $$(wc -l < $(1)/plusargs.txt) -eq 12
	start=$$(date +%s); \
	  tr '\n' '\0' < $(1)/plusargs.txt | xargs -0 -P $(RING_BENCH_THREADS) -I{} sh -c ' \
	    name=$$(echo "$$1" | sed -E "s/.*\+test=([a-z_]+).*/\1/"); log=$(1)/$$name.log; \
	    timeout 3600 $(1)/obj/bench $$1 > $$log 2>&1; status=$$?; \
	    last=$$(grep -v "^- " $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	       ! grep -qE "BENCH FAIL|%Error|Assertion failed" $$log; then echo "PASS $$name"; \
	    elif grep -q "^BENCH FAIL" $$log; then echo "FAIL $$name"; \
	    else echo "BROKEN $$name"; fi > $(1)/$$name.verdict' sh {}; \
	  echo "$(notdir $(1)): 12 runs took $$(( $$(date +%s) - start )) s"
	sort -k2 $(1)/*.verdict > $(1)/runs.txt
	test $$(wc -l < $(1)/runs.txt) -eq 12
	sed 's/^/  /' $(1)/runs.txt
endef

# ----------------------------------------------------------------------------
# Patched testbench on the patched RTL
# ----------------------------------------------------------------------------

# The sources are copied with rtl/ and tb/ under one root, so that both
# patches apply with -p1.
$(RING_BENCH_DIR)/source/.patched: $(RING_BENCH_RTL) $(RING_BENCH_TB) eco/rtl.patch eco/tb.patch
	rm -rf $(RING_BENCH_DIR)/source && mkdir -p $(RING_BENCH_DIR)/source
	cp -r rtl tb $(RING_BENCH_DIR)/source/
	patch -p1 --no-backup-if-mismatch -d $(RING_BENCH_DIR)/source < eco/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(RING_BENCH_DIR)/source < eco/tb.patch
	touch $@

$(RING_BENCH_DIR)/fault/.patched: $(RING_BENCH_DIR)/source/.patched $(RING_BENCH_FAULT)
	rm -rf $(RING_BENCH_DIR)/fault && mkdir -p $(RING_BENCH_DIR)/fault
	cp -r $(RING_BENCH_DIR)/source/rtl $(RING_BENCH_DIR)/source/tb $(RING_BENCH_DIR)/fault/
	patch -p1 --no-backup-if-mismatch -d $(RING_BENCH_DIR)/fault < $(RING_BENCH_FAULT)
	touch $@

ring_bench: RING_SOURCE = $(RING_BENCH_DIR)/source
ring_bench: RING_RUN_DIR = $(RING_BENCH_DIR)/patched
ring_bench: $(RING_BENCH_DIR)/source/.patched

ring_bench_fault: RING_SOURCE = $(RING_BENCH_DIR)/fault
ring_bench_fault: RING_RUN_DIR = $(RING_BENCH_DIR)/fault_runs
ring_bench_fault: $(RING_BENCH_DIR)/fault/.patched

ring_bench ring_bench_fault: ring_bench%:
	rm -rf $(RING_RUN_DIR) && mkdir -p $(RING_RUN_DIR)
	$(RING_BENCH_BUILD) --Mdir $(RING_RUN_DIR)/obj $(RING_BENCH_RTL:%=$(RING_SOURCE)/%) $(RING_BENCH_CELLS) \
	  $(RING_BENCH_MACROS) $(RING_BENCH_TB:%=$(RING_SOURCE)/%) > $(RING_RUN_DIR)/build.log 2>&1 \
	  || { tail -20 $(RING_RUN_DIR)/build.log; echo "ring_bench$*: FAIL, the testbench did not build"; exit 1; }
	$(call ring_bench_runs,$(RING_RUN_DIR))
	@failed=$$(awk '$$1 == "FAIL" {printf " %s", $$2}' $(RING_RUN_DIR)/runs.txt); \
	  other=$$(awk '$$1 != "PASS" {printf " %s", $$2}' $(RING_RUN_DIR)/runs.txt); \
	  if [ -n "$*" ]; then \
	    test -n "$$failed" && echo "ring_bench_fault: PASS, the testbench failed on the faulty RTL in:$$failed" \
	      || { echo "ring_bench_fault: FAIL, no run failed on the faulty RTL"; exit 1; }; \
	  else \
	    test -z "$$other" && echo "ring_bench: PASS, all 12 runs passed" \
	      || { echo "ring_bench: FAIL in:$$other"; exit 1; }; \
	  fi

# ----------------------------------------------------------------------------
# The 1.2 testbench, unchanged, on a gate netlist
# ----------------------------------------------------------------------------

# The project's own cell models replace the Liberty ones of the same name.
# Scan inputs are held by the testbench (scan_en = 0).
RING_GATE_DIR = $(RING_BENCH_DIR)/gate

ring_bench_1_2: $(CELL_MODELS)
	test -f $(RING_BENCH_NETLIST) || { echo "ring_bench_1_2: FAIL, no netlist at $(RING_BENCH_NETLIST)"; exit 1; }
	test -f $(RING_BENCH_EXPECTED) || { echo "ring_bench_1_2: FAIL, no list at $(RING_BENCH_EXPECTED)"; exit 1; }
	rm -rf $(RING_GATE_DIR) && mkdir -p $(RING_GATE_DIR)
	sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(RING_BENCH_CELLS) > $(RING_GATE_DIR)/own_cells.txt
	awk 'FNR == NR {own[$$1] = 1; next} /^module / {name = $$2; sub(/[ (].*/, "", name); skip = name in own} \
	  !skip {print} /^endmodule/ {skip = 0}' $(RING_GATE_DIR)/own_cells.txt $(CELL_MODELS) > $(RING_GATE_DIR)/cells.v
	start=$$(date +%s); \
	  $(RING_BENCH_BUILD) --Mdir $(RING_GATE_DIR)/obj $(RING_GATE_DIR)/cells.v $(RING_BENCH_CELLS) $(RING_BENCH_MACROS) \
	    $(RING_BENCH_NETLIST) $(RING_BENCH_TB) > $(RING_GATE_DIR)/build.log 2>&1 \
	    || { tail -20 $(RING_GATE_DIR)/build.log; echo "ring_bench_1_2: FAIL, the testbench did not build"; exit 1; }; \
	  echo "ring_bench_1_2: build of $(RING_BENCH_NETLIST) took $$(( $$(date +%s) - start )) s"
	$(call ring_bench_runs,$(RING_GATE_DIR))
	@awk '$$1 != "PASS" {print $$1 == "FAIL" ? $$2 : $$2 " (broken)"}' $(RING_GATE_DIR)/runs.txt > $(RING_GATE_DIR)/failed.txt
	@sed -e 's/#.*//' -e '/^[[:space:]]*$$/d' $(RING_BENCH_EXPECTED) | awk '{print $$1}' | sort > $(RING_GATE_DIR)/expected.txt
	@if cmp -s $(RING_GATE_DIR)/failed.txt $(RING_GATE_DIR)/expected.txt; then \
	  echo "ring_bench_1_2: PASS, the runs that failed are those of $(RING_BENCH_EXPECTED):" \
	    "$$(tr '\n' ' ' < $(RING_GATE_DIR)/failed.txt)"; \
	else \
	  echo "ring_bench_1_2: FAIL, failed: $$(tr '\n' ' ' < $(RING_GATE_DIR)/failed.txt)," \
	    "expected: $$(tr '\n' ' ' < $(RING_GATE_DIR)/expected.txt)"; exit 1; \
	fi
