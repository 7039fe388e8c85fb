# ============================================================================
# Makefile    Build of the organetto_tq block
# ============================================================================

include flow/config.mk
include tools/tools.mk
-include tools/equivalence/equiv.mk
include flow/stamp.mk

SYNTH_DIR     = $(BUILD)/synth
RULES_DIR     = $(BUILD)/rules
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR     = $(BUILD)/place
CTS_DIR       = $(BUILD)/cts
ROUTE_DIR     = $(BUILD)/route
FINAL_DIR     = $(BUILD)/final
ECO_DIR       = $(BUILD)/eco
SPARE_DIR     = $(BUILD)/spare
export SYNTH_DIR RULES_DIR FLOORPLAN_DIR PLACE_DIR CTS_DIR ROUTE_DIR FINAL_DIR ECO_DIR SPARE_DIR

NETLIST       = $(SYNTH_DIR)/$(DESIGN).v
RULES         = $(RULES_DIR)/padding.tcl $(RULES_DIR)/reserved_tracks.tcl $(RULES_DIR)/clock_layers.tcl
FLOORPLAN_DB  = $(FLOORPLAN_DIR)/$(DESIGN).odb
PLACE_DB      = $(PLACE_DIR)/$(DESIGN).odb
CTS_DB        = $(CTS_DIR)/$(DESIGN).odb
ROUTE_DB      = $(ROUTE_DIR)/$(DESIGN).odb
GLOBAL_DB     = $(ROUTE_DIR)/2_global_repaired.odb
FINAL_DB      = $(FINAL_DIR)/$(DESIGN).odb
FINAL_GDS     = $(FINAL_DIR)/$(DESIGN).gds
ECO_DB        = $(ECO_DIR)/$(DESIGN).odb
SPARE_DB      = $(SPARE_DIR)/$(DESIGN).odb
SPARE_GDS     = $(SPARE_DIR)/$(DESIGN).gds

.PHONY: synth rules floorplan place cts global_route route final eco gds spares spare_gds picture picture_final picture_spares check_floorplan check_floorplan_selftest timing_table signoff signoff_run clean

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST) $(NETLIST).md5: private VT_FLAVORS = $(SYNTH_VT_FLAVORS)

$(NETLIST).md5: $(RTL_FILES) $(FUNC_SDC) $(SDC_PROCS) $(SYNTH_SCRIPT) $(KIT_VIEWS) FORCE
	+$(call stamp,SYNTH_RUN DESIGN DONT_USE KEEP_MODULES SYNTH_EFFORT SYNTH_VT_FLAVORS)

$(NETLIST): $(NETLIST).md5
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; false)
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Technology rules from the installed kit
# ----------------------------------------------------------------------------

rules: $(RULES)

# Padding is counted on every flavour of the kit, SLVT included.
PADDING_LEFS  = $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_TRACKS    = $(PLATFORM_DIR)/openRoad/make_tracks.tcl

$(RULES_DIR)/padding.tcl.md5: flow/rules/padding.py $(PADDING_LEFS) FORCE
	+$(call stamp,PADDING_MIN_PINS)

$(RULES_DIR)/padding.tcl: $(RULES_DIR)/padding.tcl.md5
	mkdir -p $(RULES_DIR)
	python3 flow/rules/padding.py --min-pins $(PADDING_MIN_PINS) --out $@ $(PADDING_LEFS)

$(RULES_DIR)/reserved_tracks.tcl.md5: flow/rules/reserved_tracks.py $(KIT_TRACKS) $(TECH_LEF) FORCE
	+$(call stamp,RESERVED_EVERY RESERVED_LAYERS)

$(RULES_DIR)/reserved_tracks.tcl: $(RULES_DIR)/reserved_tracks.tcl.md5
	mkdir -p $(RULES_DIR)
	python3 flow/rules/reserved_tracks.py --every $(RESERVED_EVERY) --tracks $(KIT_TRACKS) --out $@ $(TECH_LEF) $(RESERVED_LAYERS)

$(RULES_DIR)/clock_layers.tcl.md5: flow/rules/clock_layers.py $(TECH_LEF) FORCE
	+$(call stamp,CLOCK_TRUNK_LAYERS)

$(RULES_DIR)/clock_layers.tcl: $(RULES_DIR)/clock_layers.tcl.md5
	mkdir -p $(RULES_DIR)
	python3 flow/rules/clock_layers.py --layers $(CLOCK_TRUNK_LAYERS) --out $@ $(TECH_LEF)

# ----------------------------------------------------------------------------
# Floorplan, power grid and scan swap
# ----------------------------------------------------------------------------

floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB).md5: $(NETLIST) $(RULES) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
                     $(LAYOUT_INPUTS) $(KIT_TRACKS) FORCE
	+$(call stamp,$(LAYOUT_SETTINGS) CORE_UTIL CORE_ASPECT CORE_MARGIN CORE_UTIL_TOLERANCE LANES \
	  CHANNEL_TRACK_USE CHANNEL_MIN PIN_LAYER_NORTH PIN_LAYER_WEST TAP_DISTANCE SITE SIGNAL_LAYERS PLACE_DENSITY)

$(FLOORPLAN_DB): $(FLOORPLAN_DB).md5
	mkdir -p $(FLOORPLAN_DIR)
	$(PNR_RUN) $(PNR_LOG) $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl

# ----------------------------------------------------------------------------
# Placement, scan stitch and repair
# ----------------------------------------------------------------------------

place: $(PLACE_DB)

# Rules that the stages after the floorplan read again
STAGE_RULES = $(RULES_DIR)/padding.tcl $(RULES_DIR)/clock_layers.tcl

$(PLACE_DB).md5: $(FLOORPLAN_DB) $(STAGE_RULES) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_INPUTS) FORCE
	+$(call stamp,$(LAYOUT_SETTINGS) PLACE_DENSITY SETUP_MARGIN SIGNAL_LAYERS)

# The picture reads the placed DEF.
$(PLACE_DB) $(PLACE_DIR)/$(DESIGN).def &: $(PLACE_DB).md5
	mkdir -p $(PLACE_DIR)
	$(PNR_RUN) $(PNR_LOG) $(PLACE_DIR)/place.log flow/place.tcl

# ----------------------------------------------------------------------------
# Clock trees and repair at both corners
# ----------------------------------------------------------------------------

cts: $(CTS_DB)

$(CTS_DB).md5: $(PLACE_DB) $(STAGE_RULES) flow/cts.tcl $(CORNER_INPUTS) FORCE
	+$(call stamp,$(CORNER_SETTINGS) CTS_MAX_SKEW CTS_BUFFERS CTS_ROOT_BUFFER CTS_SRAM_BUFFER \
	  CTS_SETUP_MARGIN CTS_HOLD_MARGIN AREA_PER_PERIOD SIGNAL_LAYERS)

$(CTS_DB): $(CTS_DB).md5
	mkdir -p $(CTS_DIR)
	$(PNR_RUN) $(PNR_LOG) $(CTS_DIR)/cts.log flow/cts.tcl

# ----------------------------------------------------------------------------
# Global and detailed routing
# ----------------------------------------------------------------------------

global_route: $(GLOBAL_DB)

$(GLOBAL_DB).md5: $(CTS_DB) $(STAGE_RULES) flow/global_route.tcl $(TRUNK_LAYERS_HOOK) $(CORNER_INPUTS) FORCE
	+$(call stamp,$(CORNER_SETTINGS) CTS_MAX_SKEW AREA_PER_PERIOD ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN SIGNAL_LAYERS)

$(GLOBAL_DB): $(GLOBAL_DB).md5
	mkdir -p $(ROUTE_DIR)
	$(PNR_RUN) $(PNR_LOG) $(ROUTE_DIR)/global_route.log flow/global_route.tcl

# Detailed routing starts only from a global route without overflow.
route: $(ROUTE_DB)

$(ROUTE_DB).md5: $(GLOBAL_DB) $(RULES_DIR)/clock_layers.tcl flow/route.tcl $(TRUNK_LAYERS_HOOK) $(CORNER_INPUTS) FORCE
	+$(call stamp,$(CORNER_SETTINGS) SIGNAL_LAYERS)

$(ROUTE_DB): $(ROUTE_DB).md5
	@awk '/Final congestion report/ { seen = 1 } seen && $$1 == "Total" { overflow = $$NF } \
	  END { print "global route overflow: " overflow; exit overflow != 0 }' $(ROUTE_DIR)/global_route.log
	$(ROUTE_RUN) $(PNR_LOG) $(ROUTE_DIR)/route.log flow/route.tcl

# ----------------------------------------------------------------------------
# Fill, final database, netlist and GDS
# ----------------------------------------------------------------------------

final: $(FINAL_DB)

# The repair reads the final stage's views as pre_eco.*, and its own views
# then take the final names, which the GDS, the checks and sign-off read. The
# final stage therefore keeps a copy of its views under pre_eco.* itself.
ECO_VIEWS     = odb def v spef sdc
FINAL_VIEWS   = $(foreach view,$(ECO_VIEWS),$(FINAL_DIR)/$(DESIGN).$(view))
PRE_ECO_VIEWS = $(foreach view,$(ECO_VIEWS),$(FINAL_DIR)/pre_eco.$(view))

$(FINAL_DB).md5: $(ROUTE_DB) flow/final.tcl $(CORNER_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules FORCE
	+$(call stamp,$(CORNER_SETTINGS) FILL_CELLS)

$(FINAL_VIEWS) $(PRE_ECO_VIEWS) &: $(FINAL_DB).md5
	mkdir -p $(FINAL_DIR)
	$(PNR_RUN) $(PNR_LOG) $(FINAL_DIR)/final.log flow/final.tcl
	for view in $(ECO_VIEWS); do cp $(FINAL_DIR)/$(DESIGN).$$view $(FINAL_DIR)/pre_eco.$$view || exit 1; done

# ----------------------------------------------------------------------------
# Timing repair on the routed layout
# ----------------------------------------------------------------------------

eco: $(ECO_DB)

$(ECO_DB).md5: $(FINAL_DIR)/pre_eco.odb $(FINAL_DIR)/pre_eco.spef $(STAGE_RULES) flow/eco.tcl \
               $(TRUNK_LAYERS_HOOK) $(CORNER_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules FORCE
	+$(call stamp,$(CORNER_SETTINGS) AREA_PER_PERIOD FILL_CELLS SIGNAL_LAYERS ECO_HOLD_MARGIN)

# The repair runs only when its stamp has changed. A run of the final stage
# since the last repair leaves unrepaired views under the final names, so the
# repaired views are then copied back, with or without a new repair. That
# copy alone follows the dates of the two databases, which make itself
# writes in the build folder.
$(ECO_DB): $(ECO_DB).md5 $(FINAL_DB)
	mkdir -p $(ECO_DIR)
	$(if $(filter $(ECO_DB).md5,$?),$(PNR_RUN) $(PNR_LOG) $(ECO_DIR)/eco.log flow/eco.tcl)
	for view in $(ECO_VIEWS); do cp $(ECO_DIR)/$(DESIGN).$$view $(FINAL_DIR)/$(DESIGN).$$view || exit 1; done
	touch $@

gds: $(FINAL_GDS)

GDS_INPUTS = $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS)

# The GDS is drawn from the repaired views.
$(FINAL_GDS).md5: $(FINAL_DIR)/$(DESIGN).def flow/gds.py $(GDS_INPUTS) FORCE | $(ECO_DB)
	+$(call stamp,GDS_ALLOW_EMPTY)

$(FINAL_GDS): $(FINAL_GDS).md5
	klayout -zz -r flow/gds.py \
	  -rd def=$(FINAL_DIR)/$(DESIGN).def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(FINAL_DIR)/gds.log 2>&1 || (tail -20 $(FINAL_DIR)/gds.log; false)

# ----------------------------------------------------------------------------
# Spare cells on the routed layout
# ----------------------------------------------------------------------------

# The stage reads the repaired 2.0 layout under the final names and writes
# into a folder of its own, so that the 2.0 database stays as it is and no
# rule of the flow copies it over the spares.
spares: $(SPARE_DB)

SPARE_GROUP   = $(foreach cell,$(SPARE_CELLS),$(word 1,$(subst :, ,$(cell))):$(word 2,$(subst :, ,$(cell)))_ASAP7_75t_$(SPARE_VT):$(word 3,$(subst :, ,$(cell))))
SPARE_SCRIPTS = flow/spare_plan.py flow/spares.tcl flow/spare_route.tcl flow/spare_markers.py flow/spare_splice.py \
                flow/spare_final.tcl scripts/layout_reader.py
SPARE_PLAN    = $(SPARE_DIR)/plan.txt
SPARE_AVOID_REGISTERS = $(SPARE_DIR)/avoid_registers.txt
export SPARE_PLAN SPARE_AVOID_REGISTERS

$(SPARE_DB).md5: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).def $(SPARE_SCRIPTS) $(STAGE_RULES) \
                 $(CORNER_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules FORCE | $(ECO_DB)
	+$(call stamp,$(CORNER_SETTINGS) SPARE_GROUP SPARE_PITCH SPARE_REACH SPARE_AIM SPARE_SLACK SPARE_SETTLE \
	  SPARE_PASSES SPARE_ROUNDS SPARE_LAYERS SPARE_CLOCK_KEEP_OFF PADDING_MIN_PINS FILL_CELLS)

# Each round plans the groups, places and ties them, and routes their nets.
# A round whose routing leaves markers gives up the sites of the spares
# named in them, and the next round plans again without those sites.
$(SPARE_DB): $(SPARE_DB).md5
	rm -f $(SPARE_DIR)/avoid.txt $(SPARE_DIR)/avoid_registers.txt $(SPARE_DIR)/markers.log
	touch $(SPARE_DIR)/avoid_registers.txt
	for round in $$(seq 1 $(SPARE_ROUNDS)); do \
	  python3 flow/spare_plan.py --def $(FINAL_DIR)/$(DESIGN).def \
	    $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --group $(SPARE_GROUP) \
	    --pitch $(SPARE_PITCH) --reach $(SPARE_AIM) --limit $(SPARE_REACH) --slack $(SPARE_SLACK) \
	    --settle $(SPARE_SETTLE) --passes $(SPARE_PASSES) --min-pins $(PADDING_MIN_PINS) \
	    --avoid $(SPARE_DIR)/avoid.txt --out $(SPARE_PLAN) > $(SPARE_DIR)/plan.log 2>&1 \
	    || { tail -5 $(SPARE_DIR)/plan.log; exit 1; }; \
	  grep -v 'pass [0-9]' $(SPARE_DIR)/plan.log; \
	  $(PNR_RUN) $(PNR_LOG) $(SPARE_DIR)/spares.log flow/spares.tcl > /dev/null || exit 1; \
	  $(ROUTE_RUN) $(PNR_LOG) $(SPARE_DIR)/route.log flow/spare_route.tcl > /dev/null || exit 1; \
	  echo "round $$round" >> $(SPARE_DIR)/markers.log; \
	  python3 flow/spare_markers.py --drc $(SPARE_DIR)/drc.rpt --plan $(SPARE_PLAN) \
	    --joins $(SPARE_DIR)/joins.txt --avoid $(SPARE_DIR)/avoid.txt --placed $(SPARE_DIR)/placed.def \
	    --routed $(SPARE_DIR)/routed_scratch.def --avoid-registers $(SPARE_DIR)/avoid_registers.txt \
	    >> $(SPARE_DIR)/markers.log \
	    && break; \
	  tail -1 $(SPARE_DIR)/markers.log; \
	  if [ $$round -eq $(SPARE_ROUNDS) ]; then echo "spares: router markers left after $$round rounds"; exit 1; fi; \
	done
	tail -1 $(SPARE_DIR)/markers.log
	python3 flow/spare_splice.py --placed $(SPARE_DIR)/placed.def --routed $(SPARE_DIR)/routed_scratch.def \
	  --joins $(SPARE_DIR)/joins.txt --out $(SPARE_DIR)/spliced.def
	$(PNR_RUN) $(PNR_LOG) $(SPARE_DIR)/final.log flow/spare_final.tcl > /dev/null

spare_gds: $(SPARE_GDS)

$(SPARE_GDS).md5: $(SPARE_DIR)/$(DESIGN).def flow/gds.py $(GDS_INPUTS) FORCE | $(SPARE_DB)
	+$(call stamp,GDS_ALLOW_EMPTY)

$(SPARE_GDS): $(SPARE_GDS).md5
	klayout -zz -r flow/gds.py \
	  -rd def=$(SPARE_DIR)/$(DESIGN).def -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(SPARE_DIR)/gds.log 2>&1 || (tail -20 $(SPARE_DIR)/gds.log; false)

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------

# The routed picture, 1200 pixels wide, is the one for the documents.
PICTURE_WIDTH = 1200
PICTURE_RUN   = klayout -zz -r flow/picture.py -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd width=$(PICTURE_WIDTH)

picture: $(PLACE_DIR)/$(DESIGN).png

$(PLACE_DIR)/$(DESIGN).png.md5: $(PLACE_DIR)/$(DESIGN).def flow/picture.py $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) FORCE
	+$(call stamp,PICTURE_WIDTH)

$(PLACE_DIR)/$(DESIGN).png: $(PLACE_DIR)/$(DESIGN).png.md5
	$(PICTURE_RUN) -rd def=$(PLACE_DIR)/$(DESIGN).def -rd out=$@ > $(PLACE_DIR)/picture.log 2>&1

picture_final: $(FINAL_DIR)/$(DESIGN).png

$(FINAL_DIR)/$(DESIGN).png.md5: $(FINAL_DIR)/$(DESIGN).def flow/picture.py $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) FORCE
	+$(call stamp,PICTURE_WIDTH)

$(FINAL_DIR)/$(DESIGN).png: $(FINAL_DIR)/$(DESIGN).png.md5
	$(PICTURE_RUN) -rd def=$(FINAL_DIR)/$(DESIGN).def -rd out=$@ > $(FINAL_DIR)/picture.log 2>&1

# The check reads the ECO layout of release 2.2. Its self-test takes the
# spare prefix off one unused spare flop, which must then fail the chain
# target.
FLOORPLAN_RUN = SPARE_PREFIX=spare_g FLOORPLAN_DEF=$(RING_DEF) \
                $(PNR_TOOL) -no_splash -exit scripts/check_floorplan.tcl

picture_spares: $(SPARE_DIR)/$(DESIGN).png

$(SPARE_DIR)/$(DESIGN).png.md5: $(SPARE_DIR)/$(DESIGN).def flow/picture.py $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) FORCE
	+$(call stamp,PICTURE_WIDTH)

$(SPARE_DIR)/$(DESIGN).png: $(SPARE_DIR)/$(DESIGN).png.md5
	$(PICTURE_RUN) -rd def=$(SPARE_DIR)/$(DESIGN).def -rd out=$@ > $(SPARE_DIR)/picture.log 2>&1

check_floorplan: $(RING_DB)
	FLOORPLAN_SELFTEST=0 $(FLOORPLAN_RUN)

check_floorplan_selftest: $(RING_DB)
	FLOORPLAN_SELFTEST=1 $(FLOORPLAN_RUN) > $(RING_LAYOUT_DIR)/floorplan_selftest.log 2>&1; \
	  status=$$?; grep -E '^(FAIL  scan chains|self-test)' $(RING_LAYOUT_DIR)/floorplan_selftest.log; \
	  test $$status -ne 0 && grep -q '^FAIL  scan chains' $(RING_LAYOUT_DIR)/floorplan_selftest.log \
	  && echo "check_floorplan: self-test PASS, the unchained flop without the prefix failed"

# ----------------------------------------------------------------------------
# Failing endpoints by unit
# ----------------------------------------------------------------------------

# Any placed database of the flow, by default the one after the clock tree
TABLE_DB ?= $(CTS_DB)
TABLE_DIR = $(BUILD)/table

timing_table:
	mkdir -p $(TABLE_DIR)
	TABLE_DB=$(TABLE_DB) TABLE_OUT=$(TABLE_DIR)/$(notdir $(basename $(TABLE_DB))).txt \
	  TABLE_BUDGET=$(STAGE_BUDGET) TABLE_BUDGET_GATE=$(GATE_BUDGET) \
	  $(PNR_RUN) $(PNR_LOG) $(TABLE_DIR)/$(notdir $(basename $(TABLE_DB))).log scripts/timing_table.tcl

# ----------------------------------------------------------------------------
# Sign-off from a clean build
# ----------------------------------------------------------------------------

# Every stage is rebuilt, and the sign-off command and the project checks
# both run on the final layout. The target fails if either does. RECORD=1
# writes the run's figures to runs/signoff.csv, and RELEASE=1 applies the
# release bars.
SIGNOFF_CORES = 4
SIGNOFF_FLAGS = -j $(SIGNOFF_CORES) $(if $(RECORD),--record) $(if $(RELEASE),--release)

signoff:
	rm -rf $(BUILD)
	$(MAKE) synth floorplan place cts global_route route final eco gds spares spare_gds picture_spares \
	  ring_sources ring_synth ring_eco ring_gds ring_picture ring_picture_zoom views views_2_1
	$(MAKE) signoff_run

# The sign-off command and the project checks on the layout as it stands
signoff_run:
	status=0; \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) -k -j 3 checks check_floorplan lane_bench ring_bench ring_bench_fault ring_bench_1_2 || status=1; \
	  exit $$status

clean:
	rm -rf $(BUILD)

include flow/ring.mk
-include scripts/checks.mk
-include scripts/ring_bench.mk
include flow/views.mk
include scripts/paths.mk
include ci.mk
-include scripts/lane_bench.mk
