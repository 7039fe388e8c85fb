# ============================================================================
# ring.mk    Release 2.2 ring refusal as a metal-only ECO
# ============================================================================

# Included by the Makefile after flow/config.mk and the tool commands. The
# patches in eco/ are applied to a copy of rtl/ and tb/, the copy is
# synthesized with the flow's own script for sign-off's equivalence, and the
# change list eco/changes.txt is applied to the 2.1 layout by hand-derived
# metal changes alone.

RING_DIR        = $(BUILD)/ring
RING_SRC        = $(RING_DIR)/src
RING_SYNTH_DIR  = $(RING_DIR)/synth
RING_LAYOUT_DIR = $(RING_DIR)/layout
RING_PATCHES    = $(sort $(wildcard eco/*.patch))
RING_CHANGES    = eco/changes.txt
RING_RTL        = $(RING_SRC)/rtl/tq_pkg.sv \
                  $(filter-out $(RING_SRC)/rtl/tq_pkg.sv,$(patsubst rtl/%,$(RING_SRC)/rtl/%,$(RTL_FILES)))
RING_NETLIST    = $(RING_SYNTH_DIR)/$(DESIGN).v
RING_START_DEF  = $(SPARE_DIR)/$(DESIGN).def
RING_DB         = $(RING_LAYOUT_DIR)/$(DESIGN).odb
RING_DEF        = $(RING_LAYOUT_DIR)/$(DESIGN).def
RING_GDS        = $(RING_LAYOUT_DIR)/$(DESIGN).gds
export RING_DIR RING_LAYOUT_DIR RING_CHANGES RING_START_DEF RING_LAYERS

.PHONY: ring_sources ring_synth ring_eco ring_gds ring_picture ring_picture_zoom

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

ring_sources: $(RING_SRC)/patched

$(RING_SRC)/patched.md5: $(RING_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv) FORCE
	+$(call stamp)

$(RING_SRC)/patched: $(RING_SRC)/patched.md5
	rm -rf $(RING_SRC)/rtl $(RING_SRC)/tb
	mkdir -p $(RING_SRC)
	cp -r rtl tb $(RING_SRC)/
	for patch in $(RING_PATCHES); do \
	  patch -d $(RING_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL with the flow's script
# ----------------------------------------------------------------------------

# The netlist is the reference of sign-off's equivalence and gate
# simulation. The layout does not take it: its logic comes from the
# change list.
ring_synth: $(RING_NETLIST)

$(RING_NETLIST).md5: $(RING_SRC)/patched $(FUNC_SDC) $(SDC_PROCS) $(SYNTH_SCRIPT) $(KIT_VIEWS) FORCE
	+$(call stamp,SYNTH_RUN DESIGN DONT_USE KEEP_MODULES SYNTH_EFFORT SYNTH_VT_FLAVORS RING_RTL)

$(RING_NETLIST): private VT_FLAVORS = $(SYNTH_VT_FLAVORS)

$(RING_NETLIST): $(RING_NETLIST).md5
	mkdir -p $(RING_SYNTH_DIR)
	SYNTH_DIR=$(RING_SYNTH_DIR) RTL_FILES="$(RING_RTL)" $(SYNTH_RUN) > $(RING_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -40 $(RING_SYNTH_DIR)/synth.log; false)
	$(SYNTH_SUMMARY) $(RING_SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# ECO stage on the 2.1 layout
# ----------------------------------------------------------------------------

# The stage reads the 2.1 DEF and writes into a folder of its own, so the
# 2.1 database stays as the start that sign-off compares with.
ring_eco: $(RING_DB)

RING_SCRIPTS = flow/ring_edit.tcl flow/ring_cut.py flow/ring_wires.py flow/ring_route.tcl flow/ring_splice.py \
               flow/ring_final.tcl
RING_WORK    = $(RING_LAYOUT_DIR)

$(RING_DB).md5: $(RING_START_DEF) $(RING_CHANGES) $(RING_SCRIPTS) $(CORNER_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules FORCE
	+$(call stamp,$(CORNER_SETTINGS) RING_LAYERS)

# The connectivity is edited, the wires of cut pins taken off, the new
# connections routed in a scratch copy and spliced in, and the result timed
# and written out.
$(RING_DB): $(RING_DB).md5 | $(SPARE_DB)
	mkdir -p $(RING_WORK)
	$(PNR_RUN) $(PNR_LOG) $(RING_WORK)/edit.log flow/ring_edit.tcl > /dev/null
	grep '^ring_edit' $(RING_WORK)/edit.log
	python3 flow/ring_cut.py --def $(RING_WORK)/edited.def --cuts $(RING_WORK)/cuts.txt \
	  --cut-shapes $(RING_WORK)/cut_shapes.txt --pin-shapes $(RING_WORK)/pin_shapes.txt \
	  --joins $(RING_WORK)/joins.txt --drivers $(RING_WORK)/drivers.txt --out $(RING_WORK)/cut.def \
	  --whole $(RING_WORK)/whole.txt --targets $(RING_WORK)/targets.txt > $(RING_WORK)/cut.log
	tail -1 $(RING_WORK)/cut.log
	$(ROUTE_RUN) $(PNR_LOG) $(RING_WORK)/route.log flow/ring_route.tcl > /dev/null
	grep '^ring_route' $(RING_WORK)/route.log
	python3 flow/ring_splice.py --cut $(RING_WORK)/cut.def --routed $(RING_WORK)/routed_scratch.def \
	  --join-nets $(RING_WORK)/join_nets.txt --whole $(RING_WORK)/whole.txt --drc $(RING_WORK)/drc.rpt \
	  --out $(RING_WORK)/spliced.def > $(RING_WORK)/splice.log || (cat $(RING_WORK)/splice.log; false)
	cat $(RING_WORK)/splice.log
	$(PNR_RUN) $(PNR_LOG) $(RING_WORK)/final.log flow/ring_final.tcl > /dev/null
	grep '^ring_final' $(RING_WORK)/final.log

# The DEF and the views are written with the database.
$(RING_DEF): $(RING_DB) ;

ring_gds: $(RING_GDS)

$(RING_GDS).md5: $(RING_DEF) flow/gds.py $(GDS_INPUTS) FORCE | $(RING_DB)
	+$(call stamp,GDS_ALLOW_EMPTY)

$(RING_GDS): $(RING_GDS).md5
	klayout -zz -r flow/gds.py \
	  -rd def=$(RING_DEF) -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(RING_LAYOUT_DIR)/gds.log 2>&1 || (tail -20 $(RING_LAYOUT_DIR)/gds.log; false)

ring_picture: $(RING_LAYOUT_DIR)/$(DESIGN).png

$(RING_LAYOUT_DIR)/$(DESIGN).png.md5: $(RING_DEF) $(RING_CHANGES) flow/picture.py $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) FORCE
	+$(call stamp,PICTURE_WIDTH)

$(RING_LAYOUT_DIR)/$(DESIGN).png: $(RING_LAYOUT_DIR)/$(DESIGN).png.md5
	$(PICTURE_RUN) -rd def=$(RING_DEF) -rd changes=$(RING_CHANGES) -rd out=$@ > $(RING_LAYOUT_DIR)/picture.log 2>&1

# The used spares and new nets, over the die and around the ring registers
RING_WINDOW = 22 128 66 166

ring_picture_zoom: $(RING_LAYOUT_DIR)/$(DESIGN)_ring.png

$(RING_LAYOUT_DIR)/$(DESIGN)_ring.png.md5: $(RING_DEF) $(RING_CHANGES) flow/picture.py $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) FORCE
	+$(call stamp,PICTURE_WIDTH RING_WINDOW)

$(RING_LAYOUT_DIR)/$(DESIGN)_ring.png: $(RING_LAYOUT_DIR)/$(DESIGN)_ring.png.md5
	$(PICTURE_RUN) -rd def=$(RING_DEF) -rd changes=$(RING_CHANGES) -rd window="$(RING_WINDOW)" -rd out=$@ \
	  > $(RING_LAYOUT_DIR)/picture_ring.log 2>&1
