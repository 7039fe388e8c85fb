# ============================================================================
# rounding.mk    Release 1.2 rounding offset as a functional ECO
# ============================================================================

# Included by the Makefile after flow/config.mk and the tool commands. The
# patches in eco/ are applied to a copy of rtl/ and tb/, the copy is
# synthesized with the flow's own script, and the ECO stage takes the
# release 1.1 final database to the patched netlist.

ROUNDING_DIR        = $(BUILD)/rounding
ROUNDING_SRC        = $(ROUNDING_DIR)/src
ROUNDING_SYNTH_DIR  = $(ROUNDING_DIR)/synth
ROUNDING_LAYOUT_DIR = $(ROUNDING_DIR)/layout
ROUNDING_REPAIR_DIR = $(ROUNDING_DIR)/final
ROUNDING_PATCHES    = $(sort $(wildcard eco/*.patch))
ROUNDING_STAMP      = $(ROUNDING_SRC)/patched
ROUNDING_RTL        = $(ROUNDING_SRC)/rtl/tq_pkg.sv \
                      $(filter-out $(ROUNDING_SRC)/rtl/tq_pkg.sv,$(patsubst rtl/%,$(ROUNDING_SRC)/rtl/%,$(RTL_FILES)))
ROUNDING_NETLIST    = $(ROUNDING_SYNTH_DIR)/$(DESIGN).v
ROUNDING_DB         = $(ROUNDING_LAYOUT_DIR)/$(DESIGN).odb
ROUNDING_FINAL_DB   = $(ROUNDING_REPAIR_DIR)/$(DESIGN).odb
ROUNDING_GDS        = $(ROUNDING_REPAIR_DIR)/$(DESIGN).gds
export ROUNDING_LAYOUT_DIR ROUNDING_REPAIR_DIR ROUNDING_SETUP_MARGIN ROUNDING_HOLD_MARGIN ROUNDING_SWAP_ROUNDS ROUNDING_SWAP_PATHS ROUNDING_NETLIST ECO_LEAF_SINKS ECO_PLACE_DENSITY ECO_PLACE_GROUPS ECO_REBUILT_CONES ECO_CHANGED_REGISTERS NETLIST

.PHONY: rounding_sources rounding_synth rounding_eco rounding_repair rounding_gds rounding_picture

# The layout stages of the ECO may take every flavour for the cells that
# they add and size, within the SLVT limit. Synthesis keeps the flow's own.
$(ROUNDING_DB) $(ROUNDING_FINAL_DB) $(ROUNDING_GDS): private VT_FLAVORS = $(ROUNDING_VT_FLAVORS)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

rounding_sources: $(ROUNDING_STAMP)

$(ROUNDING_STAMP): $(ROUNDING_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ROUNDING_SRC)
	mkdir -p $(ROUNDING_SRC)
	cp -r rtl tb $(ROUNDING_SRC)/
	for patch in $(ROUNDING_PATCHES); do \
	  patch -d $(ROUNDING_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL with the flow's script
# ----------------------------------------------------------------------------

# The release 1.1 synthesis runs again and records how it built each
# operator, and must give the flow's netlist. The patched RTL is then built
# with the same script, every operator that the patch leaves alone built as
# recorded, so that the layout keeps the most cells.
ROUNDING_CHOICES_DIR = $(ROUNDING_DIR)/choices
ROUNDING_CHOICES     = $(ROUNDING_CHOICES_DIR)/choices.txt

$(ROUNDING_CHOICES): $(NETLIST) $(SYNTH_SCRIPT) tools/eco/choices.tcl
	mkdir -p $(ROUNDING_CHOICES_DIR)
	SYNTH_DIR=$(ROUNDING_CHOICES_DIR) $(SYNTH_CHOICES_RUN) > $(ROUNDING_CHOICES_DIR)/synth.log 2>&1 \
	  || (tail -40 $(ROUNDING_CHOICES_DIR)/synth.log; false)
	cmp -s $(ROUNDING_CHOICES_DIR)/$(DESIGN).v $(NETLIST) \
	  || { echo "rounding: the recording run did not give the flow's netlist"; rm -f $@; false; }

rounding_synth: $(ROUNDING_NETLIST)

$(ROUNDING_NETLIST): $(ROUNDING_STAMP) $(ROUNDING_CHOICES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/eco/like.tcl
	mkdir -p $(ROUNDING_SYNTH_DIR)
	SYNTH_DIR=$(ROUNDING_SYNTH_DIR) RTL_FILES="$(ROUNDING_RTL)" SYNTH_LIKE=$(ROUNDING_CHOICES) \
	  $(SYNTH_LIKE_RUN) > $(ROUNDING_SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(ROUNDING_SYNTH_DIR)/synth.log; false)
	$(SYNTH_SUMMARY) $(ROUNDING_SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# ECO stage on the release 1.1 final database
# ----------------------------------------------------------------------------

rounding_eco: $(ROUNDING_DB)

$(ROUNDING_DB): $(ECO_DB) $(ROUNDING_NETLIST) flow/rounding_eco.tcl flow/eco_common.tcl flow/eco_graft.py
	mkdir -p $(ROUNDING_LAYOUT_DIR)
	$(ROUTE_RUN) $(PNR_LOG) $(ROUNDING_LAYOUT_DIR)/rounding_eco.log flow/rounding_eco.tcl

# Repair of the ECO layout on its extracted wires, with the cells of the
# start held in place and at their size
rounding_repair: $(ROUNDING_FINAL_DB)

$(ROUNDING_FINAL_DB): $(ROUNDING_DB) flow/rounding_repair.tcl flow/eco_common.tcl
	mkdir -p $(ROUNDING_REPAIR_DIR)
	$(ROUTE_RUN) $(PNR_LOG) $(ROUNDING_REPAIR_DIR)/rounding_repair.log flow/rounding_repair.tcl

rounding_gds: $(ROUNDING_GDS)

$(ROUNDING_GDS): $(ROUNDING_FINAL_DB) flow/gds.py
	klayout -zz -r flow/gds.py \
	  -rd def=$(ROUNDING_REPAIR_DIR)/$(DESIGN).def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ROUNDING_REPAIR_DIR)/gds.log 2>&1 \
	  || (tail -20 $(ROUNDING_REPAIR_DIR)/gds.log; false)

rounding_picture: $(ROUNDING_REPAIR_DIR)/$(DESIGN).png

$(ROUNDING_REPAIR_DIR)/$(DESIGN).png: $(ROUNDING_FINAL_DB) flow/picture.py
	$(PICTURE_RUN) -rd def=$(ROUNDING_REPAIR_DIR)/$(DESIGN).def -rd out=$@ > $(ROUNDING_REPAIR_DIR)/picture.log 2>&1

# ----------------------------------------------------------------------------
# Hand-off views of the ECO layout
# ----------------------------------------------------------------------------

ROUNDING_VIEWS_DIR = $(ROUNDING_DIR)/views

.PHONY: rounding_views rounding_views_update

rounding_views: $(ROUNDING_GDS)
	$(MAKE) --no-print-directory -f flow/views.mk view_files VT_FLAVORS="$(ROUNDING_VT_FLAVORS)" \
	  FINAL_DIR=$(ROUNDING_REPAIR_DIR) ECO_DIR=$(ROUNDING_REPAIR_DIR) VIEWS_DIR=$(ROUNDING_VIEWS_DIR)

# The committed views of the current release
rounding_views_update: rounding_views
	cp $(ROUNDING_VIEWS_DIR)/$(DESIGN).lef $(ROUNDING_VIEWS_DIR)/$(DESIGN)_slow.lib \
	  $(ROUNDING_VIEWS_DIR)/$(DESIGN)_fast.lib views/

# ----------------------------------------------------------------------------
# Release 1.1 testbench on the patched RTL
# ----------------------------------------------------------------------------

# The testbench of release 1.1, unchanged, runs every one of its runs on the
# patched RTL, where the offset register stays at 0. Its self-test takes
# the offset of R = 16 for every block and must see a run fail.
BENCH_11_DIR    = build/checks/bench_1_1
BENCH_11_FILES  = tb/cells/ICGx1_ASAP7_75t_R.sv $(wildcard tb/macros/*.sv) tb/tq_ref_pkg.sv tb/organetto_tq_tb.sv
BENCH_11_BUILD  = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  --top-module organetto_tq_tb -j 4 -o bench
BENCH_11_DAMAGE = s/rounding_offset(rounding, /rounding_offset(5'd16, /
BENCH_11_PERIOD = +period_ns=0.709

.PHONY: check_bench_1_1 check_bench_1_1_selftest

check_bench_1_1 check_bench_1_1_selftest: check_bench_1_1%: $(ROUNDING_STAMP)
	rm -rf $(BENCH_11_DIR)$* && mkdir -p $(BENCH_11_DIR)$*
	quantizer=$(ROUNDING_SRC)/rtl/tq_quantizer.sv; \
	  if [ -n "$*" ]; then \
	    quantizer=$(BENCH_11_DIR)$*/tq_quantizer.sv; sed "$(BENCH_11_DAMAGE)" $(ROUNDING_SRC)/rtl/tq_quantizer.sv > $$quantizer; \
	    cmp -s $(ROUNDING_SRC)/rtl/tq_quantizer.sv $$quantizer && { echo "check_bench_1_1: self-test FAIL, nothing to damage"; exit 1; }; \
	  fi; \
	  $(BENCH_11_BUILD) --Mdir $(BENCH_11_DIR)$*/obj $(filter-out %/tq_quantizer.sv,$(ROUNDING_RTL)) $$quantizer \
	    $(BENCH_11_FILES) > $(BENCH_11_DIR)$*/build.log 2>&1 || { tail -20 $(BENCH_11_DIR)$*/build.log; exit 1; }
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(BENCH_11_DIR)$*/runs.txt
	status=0; failed=0; run=0; \
	  while read -r plusargs; do \
	    run=$$((run + 1)); log=$(BENCH_11_DIR)$*/run$$run.log; \
	    $(BENCH_11_DIR)$*/obj/bench $$plusargs $(BENCH_11_PERIOD) > $$log 2>&1 </dev/null; \
	    if [ $$? -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	      echo "check_bench_1_1: $$plusargs: pass"; \
	    else \
	      echo "check_bench_1_1: $$plusargs: FAIL"; failed=$$((failed + 1)); \
	    fi; \
	  done < $(BENCH_11_DIR)$*/runs.txt; \
	  if [ -n "$*" ]; then \
	    test $$failed -gt 0 && echo "check_bench_1_1: self-test PASS, $$failed runs failed on the offset of R = 16"; \
	  else \
	    test $$failed -eq 0 && echo "check_bench_1_1: PASS, $$run runs" || { echo "check_bench_1_1: FAIL, $$failed of $$run runs"; exit 1; }; \
	  fi

# ----------------------------------------------------------------------------
# Project checks on the ECO layout
# ----------------------------------------------------------------------------

# The checks of the flow run again on the ECO's layout, netlist, patched RTL
# and patched testbench, each in a folder of its own.
ROUNDING_CHECK_VARS = CHECK_DIR=build/checks/rounding VT_FLAVORS="$(ROUNDING_VT_FLAVORS)" \
                      FINAL_DEF=$(ROUNDING_REPAIR_DIR)/$(DESIGN).def LAST_DEF=$(ROUNDING_REPAIR_DIR)/$(DESIGN).def \
                      SYNTH_NETLIST=$(ROUNDING_NETLIST) SYNTH_DIR=$(ROUNDING_SYNTH_DIR) RTL_FILES="$(ROUNDING_RTL)" \
                      BENCH_DIR=$(ROUNDING_SRC)/tb LANE_RTL=$(ROUNDING_SRC)/rtl/tq_lane.sv

.PHONY: checks_rounding checks_rounding_selftest check_floorplan_rounding

checks_rounding: $(ROUNDING_STAMP) check_floorplan_rounding check_bench_1_1
	$(MAKE) --no-print-directory -k -j 3 checks $(ROUNDING_CHECK_VARS)

checks_rounding_selftest: $(ROUNDING_STAMP) check_bench_1_1_selftest
	$(MAKE) --no-print-directory -k -j 3 checks_selftest $(ROUNDING_CHECK_VARS)

check_floorplan_rounding: private VT_FLAVORS = $(ROUNDING_VT_FLAVORS)
check_floorplan_rounding: $(ROUNDING_FINAL_DB)
	PLACE_DIR=$(ROUNDING_REPAIR_DIR) SYNTH_DIR=$(ROUNDING_SYNTH_DIR) \
	  $(PNR_TOOL) -no_splash -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Frozen table of the ECO's sign-off configuration
# ----------------------------------------------------------------------------

# Lists every cell of the start that the ECO removed and every new clock
# sink, from the stages' change reports. The table is committed, and made
# again whenever the ECO changes.
ROUNDING_FROZEN = signoff/organetto_tq_eco_frozen.toml

.PHONY: rounding_frozen

rounding_frozen: $(ROUNDING_FINAL_DB) flow/eco_frozen.py
	python3 flow/eco_frozen.py --start $(FINAL_DIR)/$(DESIGN).def --out $(ROUNDING_FROZEN) \
	  --reports $(ROUNDING_LAYOUT_DIR)/cells_changed.rpt $(ROUNDING_REPAIR_DIR)/cells_changed.rpt
