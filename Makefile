# ============================================================================
# Makefile    Build of the organetto_tq block
# ============================================================================

include flow/config.mk
include tools/tools.mk

SYNTH_DIR     = $(BUILD)/synth
RULES_DIR     = $(BUILD)/rules
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR     = $(BUILD)/place
export SYNTH_DIR RULES_DIR FLOORPLAN_DIR PLACE_DIR

NETLIST       = $(SYNTH_DIR)/$(DESIGN).v
RULES         = $(RULES_DIR)/padding.tcl $(RULES_DIR)/reserved_tracks.tcl $(RULES_DIR)/clock_layers.tcl
FLOORPLAN_DB  = $(FLOORPLAN_DIR)/$(DESIGN).odb
PLACE_DB      = $(PLACE_DIR)/$(DESIGN).odb

.PHONY: synth rules floorplan place picture check_floorplan clean

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; false)
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Technology rules from the installed kit
# ----------------------------------------------------------------------------

rules: $(RULES)

$(RULES_DIR)/padding.tcl: flow/rules/padding.py
	mkdir -p $(RULES_DIR)
	python3 flow/rules/padding.py --min-pins $(PADDING_MIN_PINS) --out $@ $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(RULES_DIR)/reserved_tracks.tcl: flow/rules/reserved_tracks.py
	mkdir -p $(RULES_DIR)
	python3 flow/rules/reserved_tracks.py --every $(RESERVED_EVERY) --tracks $(PLATFORM_DIR)/openRoad/make_tracks.tcl --out $@ $(TECH_LEF) $(RESERVED_LAYERS)

$(RULES_DIR)/clock_layers.tcl: flow/rules/clock_layers.py
	mkdir -p $(RULES_DIR)
	python3 flow/rules/clock_layers.py --layers $(CLOCK_TRUNK_LAYERS) --out $@ $(TECH_LEF)

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ----------------------------------------------------------------------------

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(NETLIST) $(RULES) flow/common.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
	mkdir -p $(FLOORPLAN_DIR)
	$(PNR_RUN) $(PNR_LOG) $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl

# ----------------------------------------------------------------------------
# Placement, scan stitch and repair
# ----------------------------------------------------------------------------

place: $(PLACE_DB)

$(PLACE_DB): $(FLOORPLAN_DB) flow/place.tcl flow/scan_stitch.tcl
	mkdir -p $(PLACE_DIR)
	$(PNR_RUN) $(PNR_LOG) $(PLACE_DIR)/place.log flow/place.tcl

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------

picture: $(PLACE_DIR)/$(DESIGN).png

$(PLACE_DIR)/$(DESIGN).png: $(PLACE_DB) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1

check_floorplan: $(PLACE_DB)
	openroad -no_splash -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)
