# ============================================================================
# checks.mk    Project checks beside sign-off
# ============================================================================

# Included by the Makefile after flow/config.mk, the tool commands, the
# stamps and flow/ring.mk. The tool commands give SIM_RUN, EQUIV_RUN and the
# layout tool that runs the Tcl checks, and ring.mk the names of the ECO
# layout and the patched sources.

CHECK_DIR       = build/checks
CHECK_THREADS   = 4
CHECK_TCL       = $(PNR_TOOL) -threads $(CHECK_THREADS) -no_splash -exit
LEF_ARGS        = --tech-lef $(TECH_LEF) $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

SYNTH_NETLIST   = $(BUILD)/synth/$(DESIGN).v
CTS_DEF         = $(BUILD)/cts/$(DESIGN).def
# The ECO layout of release 2.2, its netlist, and the 2.1 layout with spares
# that the ECO starts from
FINAL_DEF       = $(RING_DEF)
ECO_NETLIST     = $(RING_LAYOUT_DIR)/$(DESIGN).v
BASE_DEF        = $(RING_START_DEF)
# The latest layout of the flow, for the self-tests
LAST_DEF        = $(lastword $(wildcard $(BUILD)/place/$(DESIGN).def $(BUILD)/cts/$(DESIGN).def \
                    $(BUILD)/route/$(DESIGN).def $(BUILD)/final/$(DESIGN).def $(BASE_DEF) $(FINAL_DEF)))

# Every flavour of the kit, so that a netlist of any mix has its models
MODEL_LIBS      = $(foreach vt,RVT LVT SLVT, \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
CELL_MODELS     = $(CHECK_DIR)/models/cells.v
MACRO_MODELS    = $(wildcard tb/macros/*.sv)
# RTL and testbench of release 2.2, the patched copies
CHECK_RTL       = $(RING_RTL)
BENCH_DIR       = $(RING_SRC)/tb
LANE_RTL        = $(RING_SRC)/rtl/tq_lane.sv

export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS FUNC_SDC PLATFORM_DIR

CHECKS = check_spares check_skew check_slvt check_rules check_scan check_reset_x check_equiv check_clock_slew check_lane_clock \
         check_sram_gates mask_diff

.PHONY: checks checks_selftest $(CHECKS) $(addsuffix _selftest,$(CHECKS))

checks: $(CHECKS)

checks_selftest: $(addsuffix _selftest,$(CHECKS))

# ----------------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------------

$(CELL_MODELS).md5: scripts/liberty_models.py $(MODEL_LIBS) FORCE
	+$(call stamp)

$(CELL_MODELS): $(CELL_MODELS).md5
	mkdir -p $(dir $@)
	python3 scripts/liberty_models.py --out $@ --empty TAPCELL_ASAP7_75t_R $(MODEL_LIBS)

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# The ECO layout is compared with the 2.1 layout. The spares and nets that
# the change list names are left out of the comparison.
SPARE_CHECK = python3 scripts/check_spares.py --tech-lef $(TECH_LEF) \
              $(foreach lef,$(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --group $(SPARE_GROUP) \
              --reach $(SPARE_REACH) --base $(BASE_DEF)
SPARE_CHECK_DIR = $(CHECK_DIR)/spares

check_spares:
	$(SPARE_CHECK) --changes $(RING_CHANGES) --pending signoff/pending $(FINAL_DEF)

# The 2.1 layout passes against itself with no change list, reach aside,
# and fails as the 2.2 layout, whose listed spares it leaves unused. Two
# copies of the 2.2 layout fail: one with a wire moved on a net beside the
# chain 7 splice, and one with an unused spare's output joined to its tie net.
# The 2.2 layout fails against copies of the open items with a farthest
# distance or a count better than its own, without the INVx1 row, with a
# row for NAND2x1, whose reach is met, and with a row that cannot be read,
# and with a change list that takes every NAND2x1.
SPARE_MOVED_NET = _04861_

check_spares_selftest:
	rm -rf $(SPARE_CHECK_DIR) && mkdir -p $(SPARE_CHECK_DIR)
	awk '$$1 == "-" && $$2 == "$(SPARE_MOVED_NET)" { net = 1 } \
	  net && sub(/ROUTED M[0-9] \( [0-9]+/, "&0") { net = 0 } 1' $(FINAL_DEF) > $(SPARE_CHECK_DIR)/moved_wire.def
	sed '0,/( spare_g000_inv_0 A )/s//( spare_g000_inv_0 A ) ( spare_g000_inv_0 Y )/' $(FINAL_DEF) \
	  > $(SPARE_CHECK_DIR)/joined_output.def
	! cmp -s $(FINAL_DEF) $(SPARE_CHECK_DIR)/moved_wire.def
	! cmp -s $(FINAL_DEF) $(SPARE_CHECK_DIR)/joined_output.def
	$(SPARE_CHECK) $(BASE_DEF) > $(SPARE_CHECK_DIR)/unchanged.log 2>&1 || true
	grep -E '^PASS  (spares in place|earlier wires kept)' $(SPARE_CHECK_DIR)/unchanged.log
	! grep '^FAIL' $(SPARE_CHECK_DIR)/unchanged.log | grep -v '^FAIL  reach '
	! $(SPARE_CHECK) --changes $(RING_CHANGES) $(BASE_DEF) > $(SPARE_CHECK_DIR)/unused.log 2>&1
	grep -E '^FAIL  (used spares connected|change list applied)' $(SPARE_CHECK_DIR)/unused.log
	! $(SPARE_CHECK) --changes $(RING_CHANGES) $(SPARE_CHECK_DIR)/moved_wire.def > $(SPARE_CHECK_DIR)/moved_wire.log 2>&1
	grep -E '^FAIL  other nets kept .*$(SPARE_MOVED_NET)' $(SPARE_CHECK_DIR)/moved_wire.log
	! $(SPARE_CHECK) --changes $(RING_CHANGES) $(SPARE_CHECK_DIR)/joined_output.def > $(SPARE_CHECK_DIR)/joined_output.log 2>&1
	grep -E '^FAIL  outputs open' $(SPARE_CHECK_DIR)/joined_output.log
	sed -E 's/^(check_spares +reach sdff )[0-9.]+ um/\142.7 um/' signoff/pending > $(SPARE_CHECK_DIR)/nearer.pending
	sed -E 's/^(check_spares +reach oai21 [0-9.]+ um, )[0-9]+ /\1300 /' signoff/pending > $(SPARE_CHECK_DIR)/fewer.pending
	grep -v '^check_spares *reach inv ' signoff/pending > $(SPARE_CHECK_DIR)/no_inv.pending
	{ cat signoff/pending; echo "check_spares    reach nand2 30.0 um, 1 cell beyond 30 um: self-test row"; } \
	  > $(SPARE_CHECK_DIR)/met.pending
	{ cat signoff/pending; echo "check_spares    reach about 43 um"; } > $(SPARE_CHECK_DIR)/unread.pending
	for copy in nearer fewer no_inv met unread; do \
	  ! cmp -s signoff/pending $(SPARE_CHECK_DIR)/$$copy.pending || exit 1; \
	  ! $(SPARE_CHECK) --changes $(RING_CHANGES) --pending $(SPARE_CHECK_DIR)/$$copy.pending $(FINAL_DEF) \
	    > $(SPARE_CHECK_DIR)/$$copy.log 2>&1 || exit 1; \
	done
	grep '^FAIL  listed reach sdff ' $(SPARE_CHECK_DIR)/nearer.log
	grep '^FAIL  listed reach oai21 ' $(SPARE_CHECK_DIR)/fewer.log
	grep '^check_spares: FAIL of reach inv$$' $(SPARE_CHECK_DIR)/no_inv.log
	grep '^FAIL  listed reach nand2 .*the reach is met' $(SPARE_CHECK_DIR)/met.log
	grep '^check_spares: FAIL, .*cannot read the row' $(SPARE_CHECK_DIR)/unread.log
	{ cat $(RING_CHANGES); grep -oE 'spare_g[0-9]+_nand2_[0-9]+' $(FINAL_DEF) | sort -u | sed 's/^/use /'; } \
	  > $(SPARE_CHECK_DIR)/every_nand2.txt
	! $(SPARE_CHECK) --changes $(SPARE_CHECK_DIR)/every_nand2.txt --pending signoff/pending $(FINAL_DEF) \
	  > $(SPARE_CHECK_DIR)/every_nand2.log 2>&1
	grep '^FAIL  spares left nand2 ' $(SPARE_CHECK_DIR)/every_nand2.log
	@echo "check_spares: self-test PASS, the 2.1 layout passed against itself, and the 2.1 layout as 2.2," \
	  "the moved wire, the joined output, the five damaged copies of the open items and the use of every" \
	  "NAND2x1 failed"

# ----------------------------------------------------------------------------
# Slack gate of the layout stages
# ----------------------------------------------------------------------------

SLACK_LOGS      = $(ECO_DIR)/eco.log $(SPARE_DIR)/final.log $(RING_LAYOUT_DIR)/final.log
SLACK_GATE      = python3 scripts/slack_gate.py --key $(DESIGN):slack --stages eco spares ring
SLACK_GATE_DIR  = $(CHECK_DIR)/slack_gate

.PHONY: slack_gate slack_gate_selftest

slack_gate:
	$(SLACK_GATE) --pending signoff/pending $(SLACK_LOGS)

# The repair log is copied with the first slow setup slack after the repair
# set to -5.0 ps, and with its fast hold section cut. The miss fails unlisted, under a row
# of -3.0 ps and under a row without a figure, and stands under a row of
# -6.0 ps. The layout's own logs fail under a row, which stands under
# nothing, and the cut log fails.
slack_gate_selftest:
	rm -rf $(SLACK_GATE_DIR) && mkdir -p $(SLACK_GATE_DIR)
	awk '/^eco: slow corner, max paths$$/ { section = 1 } \
	  section && $$NF ~ /^-?[0-9.]+$$/ { $$NF = "-5.0"; section = 0 } 1' $(ECO_DIR)/eco.log > $(SLACK_GATE_DIR)/missed.log
	awk '/^eco: fast corner, min paths$$/ { skip = 1 } skip && NF == 0 { skip = 0; next } !skip' \
	  $(ECO_DIR)/eco.log > $(SLACK_GATE_DIR)/cut.log
	grep -q -- ' -5.0$$' $(SLACK_GATE_DIR)/missed.log
	! cmp -s $(ECO_DIR)/eco.log $(SLACK_GATE_DIR)/cut.log
	grep -v '^$(DESIGN):slack' signoff/pending > $(SLACK_GATE_DIR)/none.pending
	for figure in -3.0 -6.0; do \
	  { cat $(SLACK_GATE_DIR)/none.pending; echo "$(DESIGN):slack    worst $$figure ps: self-test row"; } \
	    > $(SLACK_GATE_DIR)/row$$figure.pending; \
	done
	{ cat $(SLACK_GATE_DIR)/none.pending; echo "$(DESIGN):slack    a few ps short"; } > $(SLACK_GATE_DIR)/unread.pending
	! $(SLACK_GATE) --pending $(SLACK_GATE_DIR)/none.pending $(SLACK_GATE_DIR)/missed.log > $(SLACK_GATE_DIR)/unlisted.log 2>&1
	grep '^slack_gate: FAIL, worst slack -5 ps, not listed' $(SLACK_GATE_DIR)/unlisted.log
	! $(SLACK_GATE) --pending $(SLACK_GATE_DIR)/row-3.0.pending $(SLACK_GATE_DIR)/missed.log > $(SLACK_GATE_DIR)/worse.log 2>&1
	grep '^slack_gate: FAIL, worst slack -5 ps, worse than the -3 ps' $(SLACK_GATE_DIR)/worse.log
	! $(SLACK_GATE) --pending $(SLACK_GATE_DIR)/unread.pending $(SLACK_GATE_DIR)/missed.log > $(SLACK_GATE_DIR)/unread.log 2>&1
	grep '^slack_gate: FAIL, .*cannot read the row' $(SLACK_GATE_DIR)/unread.log
	$(SLACK_GATE) --pending $(SLACK_GATE_DIR)/row-6.0.pending $(SLACK_GATE_DIR)/missed.log > $(SLACK_GATE_DIR)/within.log 2>&1
	grep '^slack_gate: OPEN, worst slack -5 ps, within the -6 ps' $(SLACK_GATE_DIR)/within.log
	! $(SLACK_GATE) --pending $(SLACK_GATE_DIR)/row-6.0.pending $(SLACK_LOGS) > $(SLACK_GATE_DIR)/stale.log 2>&1
	grep '^slack_gate: FAIL, .*stands under nothing' $(SLACK_GATE_DIR)/stale.log
	! $(SLACK_GATE) --pending $(SLACK_GATE_DIR)/none.pending $(SLACK_GATE_DIR)/cut.log > $(SLACK_GATE_DIR)/cut_check.log 2>&1
	grep '^slack_gate: FAIL, no slack read for .* fast min' $(SLACK_GATE_DIR)/cut_check.log
	@echo "slack_gate: self-test PASS, the miss failed unlisted, under a better row and under an unread row," \
	  "stood under a worse row, and a stale row and a cut log failed"

# ----------------------------------------------------------------------------
# Main-clock arrival spread on the routed layout
# ----------------------------------------------------------------------------

# The check times the final layout on extracted wires. Its self-test damages
# the latest layout and times it on estimated wires.
check_skew check_skew_selftest: check_skew%:
	mkdir -p $(CHECK_DIR)/skew
	SKEW_DEF=$(if $*,$(LAST_DEF),$(FINAL_DEF)) SKEW_ROUTED=$(if $*,0,1) SKEW_SELFTEST=$(if $*,1,0) \
	  SKEW_SPEF=$(CHECK_DIR)/skew/$(DESIGN).spef \
	  $(CHECK_TCL) scripts/check_skew.tcl > $(CHECK_DIR)/skew/skew$*.log 2>&1; \
	  status=$$?; grep '^check_skew' $(CHECK_DIR)/skew/skew$*.log; exit $$status

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

check_slvt:
	python3 scripts/check_slvt.py $(FINAL_DEF)

check_slvt_selftest:
	python3 scripts/check_slvt.py --selftest $(LAST_DEF)

# ----------------------------------------------------------------------------
# Technology rules and routing layers
# ----------------------------------------------------------------------------

check_rules:
	python3 scripts/check_rules.py $(LEF_ARGS) $(FINAL_DEF)

check_rules_selftest:
	python3 scripts/check_rules.py --selftest $(LEF_ARGS) $(LAST_DEF)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

SCAN_DIR   = $(CHECK_DIR)/scan
SCAN_TABLE = tests/cases/scan_chains.txt

# Chains of layout $(1) walked into folder $(2), and compared with table $(3)
# where one is given
define scan_walk
	rm -rf $(2) && mkdir -p $(2)
	test -f $(1) || { echo "check_scan: FAIL, no layout at $(1)"; exit 1; }
	SCAN_DEF=$(1) SCAN_OUT_DIR=$(2) $(if $(3),SCAN_TABLE=$(3)) \
	  $(CHECK_TCL) scripts/scan_netlist.tcl > $(2)/netlist.log 2>&1 || { tail -20 $(2)/netlist.log; exit 1; }
	grep '^scan_netlist' $(2)/netlist.log
endef

# Shift through the netlist of folder $(1), leaving the simulator's status
# and the count of passes in the shell
scan_shift = $(SIM_RUN) --top scan_shift_tb -I$(1) $(CELL_MODELS) $(MACRO_MODELS) $(1)/netlist.v \
               scripts/scan_shift_tb.sv > $(1)/run.log 2>&1; \
             status=$$?; grep -E '^(chain|SCAN)' $(1)/run.log; pass=$$(grep -c '^SCAN SHIFT PASS' $(1)/run.log)

check_scan: $(CELL_MODELS)
	$(call scan_walk,$(FINAL_DEF),$(SCAN_DIR),$(SCAN_TABLE))
	! grep -q broken $(SCAN_DIR)/chains.txt
	grep -q '^scan_netlist: every chain matches' $(SCAN_DIR)/netlist.log
	$(call scan_shift,$(SCAN_DIR)); test $$status -eq 0 -a $$pass -eq 1

# Two damaged copies. The latest layout's netlist with one scan input tied
# low must fail the shift. The ECO layout with the splice flop's scan input
# moved ahead of the polarity inverter shifts, uninverted, and must fail the
# table.
SCAN_SPLICE_PIN = 'u_scaling_list.u_list_registers.shadow[392]$$_DFFE_PP_' SI
SCAN_SPLICE_NET = eco_address_error_n

check_scan_selftest: $(CELL_MODELS)
	$(call scan_walk,$(LAST_DEF),$(SCAN_DIR)_broken,)
	python3 scripts/scan_damage.py $(SCAN_DIR)_broken/netlist.v
	$(call scan_shift,$(SCAN_DIR)_broken); test $$pass -eq 0
	mkdir -p $(CHECK_DIR)
	python3 scripts/scan_damage.py --layout $(FINAL_DEF) $(CHECK_DIR)/scan_polarity.def \
	  --pin $(SCAN_SPLICE_PIN) --net $(SCAN_SPLICE_NET)
	$(call scan_walk,$(CHECK_DIR)/scan_polarity.def,$(SCAN_DIR)_polarity,$(SCAN_TABLE))
	grep -q '^scan_netlist: chain 7 differs from the table' $(SCAN_DIR)_polarity/netlist.log
	! grep -q '^scan_netlist: every chain matches' $(SCAN_DIR)_polarity/netlist.log
	$(call scan_shift,$(SCAN_DIR)_polarity); test $$status -eq 0 -a $$pass -eq 1
	@echo "check_scan: self-test PASS, the broken chain failed the shift, and chain 7 without its inverter" \
	  "shifted but failed the table"

# ----------------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------------

# Run on the ECO netlist, whose address error flop takes the ring reset
# through spare gates
check_reset_x check_reset_x_selftest: check_reset_x%: $(CELL_MODELS)
	mkdir -p $(CHECK_DIR)/reset_x
	test -f $(ECO_NETLIST) || { echo "check_reset_x: FAIL, no netlist at $(ECO_NETLIST)"; exit 1; }
	$(if $*,sed -E 's/\((ring_)?rst_n\)/(\1rst_n_damaged)/g' $(ECO_NETLIST),cat $(ECO_NETLIST)) \
	  > $(CHECK_DIR)/reset_x/netlist$*.v
	$(SIM_RUN) --top reset_x_tb $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_DIR)/reset_x/netlist$*.v \
	  scripts/reset_x_tb.sv > $(CHECK_DIR)/reset_x/run$*.log 2>&1; \
	  status=$$?; grep -v 'unknown control outputs' $(CHECK_DIR)/reset_x/run$*.log | tail -3; \
	  if [ -n "$*" ]; then test $$status -ne 0 && echo "check_reset_x: self-test PASS, the damaged netlist failed"; \
	  else exit $$status; fi

# ----------------------------------------------------------------------------
# Equivalence of the ECO layout with the patched RTL
# ----------------------------------------------------------------------------

check_equiv_synth:
	$(EQUIV_RUN) $(SYNTH_NETLIST) $(CHECK_DIR)/equiv_synth

# The reference is the patched RTL, and the hints are those of its own
# synthesis, which the ECO layout does not take. The proof pairs registers by
# name, and finds no partner for a spare flop that holds a new register,
# which no random run sets: the address error ran out of its budget in
# 1,800 s unpaired and was proved in a minute once named. So the copy that
# the proof reads gives that flop the register's name from the change list.
check_equiv check_equiv_selftest: RTL_FILES := $(CHECK_RTL)
check_equiv check_equiv_selftest: SYNTH_DIR := $(RING_SYNTH_DIR)

check_equiv check_equiv_selftest: check_equiv%: $(RING_SRC)/patched $(RING_NETLIST)
	mkdir -p $(CHECK_DIR)/equiv_layout$*
	test -f $(FINAL_DEF) || { echo "check_equiv: FAIL, no layout at $(FINAL_DEF)"; exit 1; }
	SCAN_DEF=$(FINAL_DEF) SCAN_OUT_DIR=$(CHECK_DIR)/equiv_layout$* \
	  $(CHECK_TCL) scripts/scan_netlist.tcl > $(CHECK_DIR)/equiv_layout$*/netlist.log 2>&1
	python3 scripts/register_names.py --changes $(RING_CHANGES) $(CHECK_DIR)/equiv_layout$*/netlist.v \
	  $(CHECK_DIR)/equiv_layout$*/named.v
	$(EQUIV_RUN) $(CHECK_DIR)/equiv_layout$*/named.v $(CHECK_DIR)/equiv_layout$*/work $(if $*,--selftest); \
	  status=$$?; if [ -n "$*" ]; then test $$status -eq 1 && echo "check_equiv: self-test PASS, the damaged netlist was found different"; \
	  else exit $$status; fi

# ----------------------------------------------------------------------------
# Clock-path slew limit
# ----------------------------------------------------------------------------

# The slew on clock paths is measured only where the constraints limit it.
check_clock_slew check_clock_slew_selftest: check_clock_slew%:
	$(if $*,sed 's/^set_clock_uncertainty -setup.*/&\nset_max_transition -clock_path 60 [all_clocks]/' $(FUNC_SDC),cat $(FUNC_SDC)) \
	  | python3 scripts/check_clock_slew.py $(if $*,--selftest)

# ----------------------------------------------------------------------------
# Lane clocks stop when their lanes are idle
# ----------------------------------------------------------------------------

# The testbench with a monitor bound to each lane's multiplier table, whose
# clock pin is the lane clock. The self-test ties the lane gate's enable high.
# The simulator stops at time 0 on this testbench with a loop of processes
# waking each other, so Verilator builds it, as the sign-off command does.
LANE_CLOCK_DIR   = $(CHECK_DIR)/lane_clock
LANE_CLOCK_TESTS = workload commit
LANE_CLOCK_TB    = tb/cells/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS) $(BENCH_DIR)/tq_ref_pkg.sv tb/tq_lane_clock_monitor.sv \
                   $(BENCH_DIR)/organetto_tq_tb.sv
LANE_CLOCK_BUILD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -DLANE_CLOCK_CHECK --top-module organetto_tq_tb -j $(CHECK_THREADS) -o bench
LANE_CLOCK_TIED  = s/^  assign gate_enable = !rst_n/  assign gate_enable = 1 || !rst_n/

check_lane_clock check_lane_clock_selftest: check_lane_clock%: $(RING_SRC)/patched
	rm -rf $(LANE_CLOCK_DIR)$* && mkdir -p $(LANE_CLOCK_DIR)$*
	lane=$(LANE_RTL); \
	  if [ -n "$*" ]; then \
	    lane=$(LANE_CLOCK_DIR)$*/tq_lane.sv; sed '$(LANE_CLOCK_TIED)' $(LANE_RTL) > $$lane; \
	    cmp -s $(LANE_RTL) $$lane && { echo "check_lane_clock: self-test FAIL, no enable to tie"; exit 1; }; \
	  fi; \
	  $(LANE_CLOCK_BUILD) --Mdir $(LANE_CLOCK_DIR)$*/obj $(filter-out $(LANE_RTL),$(CHECK_RTL)) $$lane \
	    $(LANE_CLOCK_TB) > $(LANE_CLOCK_DIR)$*/build.log 2>&1 || { tail -20 $(LANE_CLOCK_DIR)$*/build.log; exit 1; }; \
	  status=0; \
	  for test in $(LANE_CLOCK_TESTS); do \
	    $(LANE_CLOCK_DIR)$*/obj/bench +test=$$test +seed=1 > $(LANE_CLOCK_DIR)$*/$$test.log 2>&1 || status=1; \
	    grep -q '^BENCH PASS' $(LANE_CLOCK_DIR)$*/$$test.log || status=1; \
	    echo "check_lane_clock: $$test: $$(grep -m1 -E '^lane clocks' $(LANE_CLOCK_DIR)$*/$$test.log)"; \
	    grep -m1 -E 'lane [0-9] clock|lane clock check' $(LANE_CLOCK_DIR)$*/$$test.log; \
	  done; \
	  if [ -n "$*" ]; then test $$status -ne 0 && echo "check_lane_clock: self-test PASS, the always-enabled lane clock failed"; \
	  else test $$status -eq 0 && echo "check_lane_clock: PASS" || { echo "check_lane_clock: FAIL"; exit 1; }; fi

# ----------------------------------------------------------------------------
# Gated SRAM clock pins open on every enabled cycle
# ----------------------------------------------------------------------------

# The testbench with a monitor bound to every SRAM port, which compares the
# enabled edges of each port's parent clock with the edges at its pin. The
# self-test forces the write gate of lane 1's prediction hold closed, and
# passes only when that pin alone is reported.
SRAM_GATE_DIR    = $(CHECK_DIR)/sram_gate
SRAM_GATE_TESTS  = workload commit
SRAM_GATED_PINS  = 19
SRAM_FREE_PINS   = 12
SRAM_GATE_TB     = tb/cells/ICGx1_ASAP7_75t_R.sv $(MACRO_MODELS) $(BENCH_DIR)/tq_ref_pkg.sv scripts/sram_gate_monitor.sv \
                   $(BENCH_DIR)/organetto_tq_tb.sv
SRAM_GATE_BUILD  = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --top-module organetto_tq_tb -j $(CHECK_THREADS) -o bench
SRAM_GATE_ARGS   = +seed=1 +sram_gated_pins=$(SRAM_GATED_PINS) +sram_free_pins=$(SRAM_FREE_PINS)

check_sram_gates check_sram_gates_selftest: check_sram_gates%: $(RING_SRC)/patched
	rm -rf $(SRAM_GATE_DIR)$* && mkdir -p $(SRAM_GATE_DIR)$*
	$(SRAM_GATE_BUILD) $(if $*,-DSRAM_GATE_CLOSED) --Mdir $(SRAM_GATE_DIR)$*/obj $(CHECK_RTL) $(SRAM_GATE_TB) \
	  > $(SRAM_GATE_DIR)$*/build.log 2>&1 \
	  || { tail -20 $(SRAM_GATE_DIR)$*/build.log; echo "check_sram_gates: FAIL, the bench did not build"; exit 1; }
	status=0; \
	  for test in $(if $*,workload,$(SRAM_GATE_TESTS)); do \
	    log=$(SRAM_GATE_DIR)$*/$$test.log; \
	    $(SRAM_GATE_DIR)$*/obj/bench +test=$$test $(SRAM_GATE_ARGS) > $$log 2>&1 || status=1; \
	    echo "check_sram_gates: $$test"; \
	    grep -E '^(sram |SRAM GATES|BENCH)' $$log; \
	    grep -q '^BENCH PASS' $$log || status=1; \
	    grep -q '^SRAM GATES PASS' $$log || status=1; \
	    test $$(grep -c '^sram pin .* gated ' $$log) -eq $(SRAM_GATED_PINS) || status=1; \
	    test $$(grep -c '^sram pin .* ungated ' $$log) -eq $(SRAM_FREE_PINS) || status=1; \
	  done; \
	  if [ -n "$*" ]; then \
	    forced=$$(sed -n 's/^sram gate forced closed: //p' $$log); \
	    closed=$$(sed -n 's/^sram gate closed: \([^,]*\),.*/\1/p' $$log); \
	    if [ $$status -ne 0 ] && grep -q '^SRAM GATES FAIL' $$log && [ -n "$$forced" ] && [ "$$closed" = "$$forced" ]; then \
	      echo "check_sram_gates: self-test PASS, the gate forced closed at $$forced failed alone"; \
	    else \
	      echo "check_sram_gates: self-test FAIL, the forced gate was not reported alone"; exit 1; \
	    fi; \
	  else \
	    test $$status -eq 0 && echo "check_sram_gates: PASS" || { echo "check_sram_gates: FAIL"; exit 1; }; \
	  fi

# ----------------------------------------------------------------------------
# Mask layers that the ECO changes
# ----------------------------------------------------------------------------

# The ECO routes on M2 to M5 alone, so only those metals and the vias up to
# V4, with their pin and label shapes, may differ from the 2.1 GDS.
MASK_DIR     = $(CHECK_DIR)/mask_diff
MASK_LAYERS  = $(PLATFORM_DIR)/KLayout/asap7.lyp
MASK_ALLOWED = M2 M3 M4 M5 V1 V2 V3 V4
MASK_DIFF    = python3 scripts/mask_diff.py --layer-properties $(MASK_LAYERS) --allow $(MASK_ALLOWED)

mask_diff: $(SPARE_GDS) $(RING_GDS)
	mkdir -p $(MASK_DIR)
	$(MASK_DIFF) --report $(MASK_DIR)/report.txt $(SPARE_GDS) $(RING_GDS)

# The 2.1 GDS against a copy of itself with one box added passes where the
# box is on M3, and fails where it is on M7.
mask_diff_selftest: $(SPARE_GDS)
	mkdir -p $(MASK_DIR)
	$(MASK_DIFF) --report $(MASK_DIR)/selftest_m3.txt --add 30/0 $(SPARE_GDS) $(SPARE_GDS) \
	  > $(MASK_DIR)/selftest_m3.log 2>&1 || { tail -5 $(MASK_DIR)/selftest_m3.log; exit 1; }
	grep -E '^ *30/0 .* differs' $(MASK_DIR)/selftest_m3.log
	! $(MASK_DIFF) --report $(MASK_DIR)/selftest_m7.txt --add 70/0 $(SPARE_GDS) $(SPARE_GDS) \
	  > $(MASK_DIR)/selftest_m7.log 2>&1
	grep -E '^mask_diff: FAIL, .*: 70/0 M7$$' $(MASK_DIR)/selftest_m7.log
	@echo "mask_diff: self-test PASS, a box added on M3 passed and one on M7 failed"
