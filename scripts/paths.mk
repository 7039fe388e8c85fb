# ============================================================================
# paths.mk    Worst-path tables of a sign-off run
# ============================================================================

# Included by the Makefile after flow/config.mk, the tool commands and the
# stamps.

SIGNOFF_OUT    ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
PATHS_DIR      ?= build/paths/$(notdir $(SIGNOFF_OUT))
WORST_PATHS    ?= $(PATHS_DIR)/worst_paths.rst

# One session for each mode and corner, setup read at SS and hold at FF
PATHS_SESSIONS  = func_SS func_FF shift_SS shift_FF
PATHS_REPORTS   = $(foreach session,$(PATHS_SESSIONS),$(PATHS_DIR)/$(session).rpt)

# Report, layout and parasitics of the sign-off run, once it has run
SIGNOFF_RESULTS = $(wildcard $(SIGNOFF_OUT)/report.json $(SIGNOFF_OUT)/layout/final.def \
                    $(SIGNOFF_OUT)/parasitics/SS.spef $(SIGNOFF_OUT)/parasitics/FF.spef)
SESSION_INPUTS  = $(SIGNOFF_RESULTS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS) \
                  $(MACRO_LIBS) $(SDC_PROCS)

.PHONY: worst_paths

worst_paths: $(WORST_PATHS)

$(WORST_PATHS).md5: $(PATHS_REPORTS) scripts/worst_paths.py $(wildcard $(SIGNOFF_OUT)/report.json) FORCE
	+$(call stamp)

$(WORST_PATHS): $(WORST_PATHS).md5
	python3 scripts/worst_paths.py --signoff-report $(SIGNOFF_OUT)/report.json --out $@ $(PATHS_REPORTS)

# The sessions run in OpenROAD, as the sign-off does. The constraints put the
# port budgets at the register nearest the mean clock arrival, and the delay
# calculation of the place-and-route tool differs by about 0.02 ps, which
# picks another register there and moved the port paths by 5 ps.
PATHS_RUN      ?= openroad -threads 1 -no_splash -exit

$(addsuffix .md5,$(PATHS_REPORTS)): $(PATHS_DIR)/%.rpt.md5: \
  scripts/worst_paths.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SESSION_INPUTS) FORCE
	+$(call stamp)

# One thread for each session, also where PATHS_RUN takes the layout command
# of tools.mk, so that make -j 4 runs all four at once.
$(PATHS_REPORTS): THREADS = 1
$(PATHS_REPORTS): $(PATHS_DIR)/%.rpt: $(PATHS_DIR)/%.rpt.md5
	mkdir -p $(PATHS_DIR)
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  PATHS_SIGNOFF=$(SIGNOFF_OUT) PATHS_REPORT=$@.part \
	  $(PATHS_RUN) -log $(PATHS_DIR)/$*.log scripts/worst_paths.tcl > /dev/null 2>&1 \
	  || { tail -20 $(PATHS_DIR)/$*.log; exit 1; }
	mv $@.part $@

# ----------------------------------------------------------------------------
# Scan hops of the ring ECO's new flop, held at FF in shift mode
# ----------------------------------------------------------------------------

HOP_PINS    = spare_g119_sdff_1/SI {u_scaling_list.u_list_registers.shadow[392]$$_DFFE_PP_/SI}
HOP_REPORTS = $(PATHS_DIR)/hops_shift_FF.rpt $(PATHS_DIR)/hops_shift_SS.rpt $(PATHS_DIR)/hops_func_FF.rpt

.PHONY: hop_paths

hop_paths: $(HOP_REPORTS)

$(addsuffix .md5,$(HOP_REPORTS)): $(PATHS_DIR)/hops_%.rpt.md5: \
  scripts/worst_paths.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SESSION_INPUTS) FORCE
	+$(call stamp,HOP_PINS)

$(HOP_REPORTS): THREADS = 1
$(HOP_REPORTS): $(PATHS_DIR)/hops_%.rpt: $(PATHS_DIR)/hops_%.rpt.md5
	mkdir -p $(PATHS_DIR)
	PATHS_MODE=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
	  PATHS_SIGNOFF=$(SIGNOFF_OUT) PATHS_REPORT=$@.part PATHS_TO='$(HOP_PINS)' \
	  $(PATHS_RUN) -log $(PATHS_DIR)/hops_$*.log scripts/worst_paths.tcl > /dev/null 2>&1 \
	  || { tail -20 $(PATHS_DIR)/hops_$*.log; exit 1; }
	mv $@.part $@
	grep -E '^(to |.*slack)' $@

# ----------------------------------------------------------------------------
# SRAM clock pins, gates and buffers of a sign-off run
# ----------------------------------------------------------------------------

SRAM_CLOCK_REPORTS = $(PATHS_DIR)/sram_clocks_SS.rpt $(PATHS_DIR)/sram_clocks_FF.rpt

.PHONY: sram_clocks

sram_clocks: $(SRAM_CLOCK_REPORTS)

$(addsuffix .md5,$(SRAM_CLOCK_REPORTS)): $(PATHS_DIR)/sram_clocks_%.rpt.md5: \
  scripts/sram_clocks.tcl $(FUNC_SDC) $(SESSION_INPUTS) FORCE
	+$(call stamp)

$(SRAM_CLOCK_REPORTS): THREADS = 1
$(SRAM_CLOCK_REPORTS): $(PATHS_DIR)/sram_clocks_%.rpt: $(PATHS_DIR)/sram_clocks_%.rpt.md5
	mkdir -p $(PATHS_DIR)
	SRAM_CLOCKS_CORNER=$* SRAM_CLOCKS_SIGNOFF=$(SIGNOFF_OUT) SRAM_CLOCKS_REPORT=$@.part \
	  $(PATHS_RUN) -log $(PATHS_DIR)/sram_clocks_$*.log scripts/sram_clocks.tcl > /dev/null 2>&1 \
	  || { tail -20 $(PATHS_DIR)/sram_clocks_$*.log; exit 1; }
	mv $@.part $@
