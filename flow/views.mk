# ============================================================================
# views.mk    Hand-off views of the final layout
# ============================================================================

# The views target runs a make of its own on this file alone, in which the
# layout databases are plain files. A view is then rebuilt when the
# content of the layout that it reads has changed, and no stage of the flow
# is run again.
ifeq ($(filter flow/config.mk,$(MAKEFILE_LIST)),)
VIEWS_ALONE = 1
include flow/config.mk
include tools/tools.mk
include flow/stamp.mk
endif

RULES_DIR    ?= $(BUILD)/rules
# The layout of release 2.2, the ring ECO on the 2.1 layout. views_2_1 and
# views_2_0 build the views of the 2.1 layout with spares and of the 2.0
# layout beside them.
VIEW_LAYOUT_DIR ?= $(BUILD)/ring/layout
VIEW_REPAIR     ?= $(VIEW_LAYOUT_DIR)/$(DESIGN).odb
VIEWS_DIR       ?= $(BUILD)/views
# The view scripts read the layout from FINAL_DIR, in the make of their own.
ifdef VIEWS_ALONE
FINAL_DIR := $(VIEW_LAYOUT_DIR)
export FINAL_DIR
endif
export RULES_DIR VIEWS_DIR

# Committed copies of the abstract and the timing models
COMMITTED_VIEWS = views

# The database that the views read, which must be whole
VIEW_LAYOUT   = $(FINAL_DIR)/$(DESIGN).odb
VIEW_SPEF     = $(VIEWS_DIR)/$(DESIGN)_max.spef $(VIEWS_DIR)/$(DESIGN)_min.spef
VIEW_LIBS     = $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib
# Constraints of each mode at each corner, with the budgets resolved as the
# sign-off command resolves them, one corner at a time
VIEW_CASES    = func_slow func_fast shift_slow shift_fast
VIEW_SDC      = $(foreach case,$(VIEW_CASES),$(VIEWS_DIR)/$(DESIGN)_$(case).sdc)
VIEW_FILES    = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).lef \
                $(VIEW_SPEF) $(VIEW_LIBS) $(VIEW_SDC)
# The spare map, for a layout with spares, marking the spares that the
# ring ECO uses
ifeq ($(VIEW_LAYOUT_DIR),$(BUILD)/spare)
VIEW_FILES   += $(VIEWS_DIR)/$(DESIGN)_spares.txt
endif
ifeq ($(VIEW_LAYOUT_DIR),$(BUILD)/ring/layout)
VIEW_FILES   += $(VIEWS_DIR)/$(DESIGN)_spares.txt
SPARE_MAP_CHANGES = eco/changes.txt
endif
VIEW_READS    = $(foreach part,abstract $(VIEW_CASES),$(VIEWS_DIR)/read_$(part).ok)
VIEW_CASE_READS = $(filter-out %/read_abstract.ok,$(VIEW_READS))

.PHONY: views views_2_1 views_2_0 view_files views_update

views:
	$(MAKE) --no-print-directory -f flow/views.mk view_files

views_2_1:
	$(MAKE) --no-print-directory -f flow/views.mk view_files VIEW_LAYOUT_DIR=$(BUILD)/spare \
	  VIEWS_DIR=$(BUILD)/views_2_1

# For 2.0, the final names hold the repaired views once the repair has run.
views_2_0:
	$(MAKE) --no-print-directory -f flow/views.mk view_files VIEW_LAYOUT_DIR=$(BUILD)/final \
	  VIEW_REPAIR=$(BUILD)/eco/$(DESIGN).odb VIEWS_DIR=$(BUILD)/views_2_0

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

$(VIEWS_DIR)/$(DESIGN)_spares.txt.md5: $(FINAL_DIR)/$(DESIGN).def flow/views/spare_map.py $(SPARE_MAP_CHANGES) FORCE \
                                       | $(VIEW_REPAIR)
	+$(call stamp)

$(VIEWS_DIR)/$(DESIGN)_spares.txt: $(VIEWS_DIR)/$(DESIGN)_spares.txt.md5
	mkdir -p $(VIEWS_DIR)
	python3 flow/views/spare_map.py --def $(FINAL_DIR)/$(DESIGN).def $(if $(SPARE_MAP_CHANGES),--changes $(SPARE_MAP_CHANGES)) \
	  --out $@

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
	cp $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_LIBS) $(VIEWS_DIR)/$(DESIGN)_spares.txt $(COMMITTED_VIEWS)/
