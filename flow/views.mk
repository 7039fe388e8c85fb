# ============================================================================
# views.mk    Hand-off views of the final layout
# ============================================================================

# The views target runs a make of its own on this file alone, in which the
# final and ECO databases are plain files. A view is then rebuilt when the
# content of the layout that it reads has changed, and no stage of the flow
# is run again.
ifeq ($(filter flow/config.mk,$(MAKEFILE_LIST)),)
include flow/config.mk
include tools/tools.mk
include flow/stamp.mk
endif

FINAL_DIR    ?= $(BUILD)/final
ECO_DIR      ?= $(BUILD)/eco
RULES_DIR    ?= $(BUILD)/rules
VIEWS_DIR     = $(BUILD)/views
export FINAL_DIR ECO_DIR RULES_DIR VIEWS_DIR

# Committed copies of the abstract and the timing models
COMMITTED_VIEWS = views

# The views are taken from the final names after the repair has copied its
# own views there. The repaired database must exist, but only the final one
# is read.
VIEW_LAYOUT   = $(FINAL_DIR)/$(DESIGN).odb
VIEW_REPAIR   = $(ECO_DIR)/$(DESIGN).odb
VIEW_SPEF     = $(VIEWS_DIR)/$(DESIGN)_max.spef $(VIEWS_DIR)/$(DESIGN)_min.spef
VIEW_LIBS     = $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib
# Constraints of each mode at each corner, with the budgets resolved as the
# sign-off command resolves them, one corner at a time
VIEW_CASES    = func_slow func_fast shift_slow shift_fast
VIEW_SDC      = $(foreach case,$(VIEW_CASES),$(VIEWS_DIR)/$(DESIGN)_$(case).sdc)
VIEW_FILES    = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).lef \
                $(VIEW_SPEF) $(VIEW_LIBS) $(VIEW_SDC)
VIEW_READS    = $(foreach part,abstract $(VIEW_CASES),$(VIEWS_DIR)/read_$(part).ok)
VIEW_CASE_READS = $(filter-out %/read_abstract.ok,$(VIEW_READS))

.PHONY: views view_files views_update

views:
	$(MAKE) --no-print-directory -f flow/views.mk view_files

view_files: $(VIEW_FILES) $(VIEW_READS)

# ----------------------------------------------------------------------------
# Layout and netlist as the flow wrote them
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN).gds.md5: $(FINAL_DIR)/$(DESIGN).gds FORCE
	+$(call stamp)

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DIR)/$(DESIGN).gds.md5
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/$(DESIGN).gds $@

$(VIEWS_DIR)/$(DESIGN).v.md5: $(FINAL_DIR)/$(DESIGN).v FORCE | $(VIEW_REPAIR)
	+$(call stamp)

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_DIR)/$(DESIGN).v.md5
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/$(DESIGN).v $@

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN).lef.md5: $(FINAL_DIR)/$(DESIGN).def flow/views/lef.py scripts/layout_reader.py \
                                $(TECH_LEF) FORCE | $(VIEW_REPAIR)
	+$(call stamp,PIN_LAYER_NORTH PIN_LAYER_WEST RESERVED_LAYERS RESERVED_EVERY CLOCK_PORTS)

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/$(DESIGN).lef.md5
	mkdir -p $(VIEWS_DIR)
	python3 flow/views/lef.py --tech-lef $(TECH_LEF) --def $(FINAL_DIR)/$(DESIGN).def \
	  --north-layer $(PIN_LAYER_NORTH) --west-layer $(PIN_LAYER_WEST) \
	  --reserved-layers $(RESERVED_LAYERS) --reserved-every $(RESERVED_EVERY) \
	  --supply-layer M9 --strap-layer M8 --clock-ports $(CLOCK_PORTS) --out $@.new \
	  > $(VIEWS_DIR)/lef.log 2>&1 || (cat $(VIEWS_DIR)/lef.log; false)
	mv $@.new $@

# ----------------------------------------------------------------------------
# Parasitics, timing models and constraints
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN)_max.spef.md5: $(VIEW_LAYOUT) flow/views/spef.tcl $(PLATFORM_DIR)/setRC.tcl \
                                      $(PLATFORM_DIR)/rcx_patterns.rules FORCE | $(VIEW_REPAIR)
	+$(call stamp,PNR_TOOL)

$(VIEW_SPEF) &: $(VIEWS_DIR)/$(DESIGN)_max.spef.md5
	mkdir -p $(VIEWS_DIR)
	$(PNR_RUN) $(PNR_LOG) $(VIEWS_DIR)/spef.log flow/views/spef.tcl

# Timing views are read with the final layout, its parasitics and the kit.
VIEW_TIMING_INPUTS = $(VIEW_LAYOUT) $(VIEW_SPEF) $(CORNER_INPUTS)

$(addsuffix .md5,$(VIEW_LIBS)): $(VIEWS_DIR)/$(DESIGN)_%.lib.md5: \
  flow/views/liberty.tcl $(VIEW_TIMING_INPUTS) FORCE | $(VIEW_REPAIR)
	+$(call stamp,$(CORNER_SETTINGS))

$(VIEW_LIBS): $(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib.md5
	VIEW_CORNER=$* $(PNR_RUN) $(PNR_LOG) $(VIEWS_DIR)/liberty_$*.log flow/views/liberty.tcl

$(addsuffix .md5,$(VIEW_SDC)): $(VIEWS_DIR)/$(DESIGN)_%.sdc.md5: \
  flow/views/sdc.tcl $(SHIFT_SDC) $(VIEW_TIMING_INPUTS) FORCE | $(VIEW_REPAIR)
	+$(call stamp,$(CORNER_SETTINGS))

$(VIEW_SDC): $(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/$(DESIGN)_%.sdc.md5
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR_RUN) $(PNR_LOG) $(VIEWS_DIR)/sdc_$*.log flow/views/sdc.tcl

# ----------------------------------------------------------------------------
# Reading each view back
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/read_abstract.ok.md5: $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_LIBS) flow/views/read_back.tcl $(CORNER_INPUTS) FORCE
	+$(call stamp,$(CORNER_SETTINGS) RESERVED_LAYERS)

$(VIEWS_DIR)/read_abstract.ok: $(VIEWS_DIR)/read_abstract.ok.md5
	rm -f $@
	VIEW_READ=abstract $(PNR_RUN) $(PNR_LOG) $(VIEWS_DIR)/read_abstract.log flow/views/read_back.tcl
	touch $@

$(addsuffix .md5,$(VIEW_CASE_READS)): $(VIEWS_DIR)/read_%.ok.md5: \
  $(VIEWS_DIR)/$(DESIGN).v $(VIEW_SPEF) $(VIEWS_DIR)/$(DESIGN)_%.sdc flow/views/read_back.tcl $(CORNER_INPUTS) FORCE
	+$(call stamp,$(CORNER_SETTINGS))

$(VIEW_CASE_READS): $(VIEWS_DIR)/read_%.ok: $(VIEWS_DIR)/read_%.ok.md5
	rm -f $@
	VIEW_READ=$* $(PNR_RUN) $(PNR_LOG) $(VIEWS_DIR)/read_$*.log flow/views/read_back.tcl
	touch $@

# ----------------------------------------------------------------------------
# Committed copies
# ----------------------------------------------------------------------------

views_update: views
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_LIBS) $(COMMITTED_VIEWS)/
