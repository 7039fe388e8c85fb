# ============================================================================
# stamp.mk    Input stamps that decide when a stage runs
# ============================================================================

# Every stage's output depends on its stamp alone. The stamp lists the MD5
# sum of each input and the value of each setting that the stage reads, and
# is rewritten only when that list changes, so a stage runs again when an
# input's content changes and never for a file date alone. Thread counts
# change no result and stay out of the stamps.

# ----------------------------------------------------------------------------
# Inputs that many stages share
# ----------------------------------------------------------------------------

# Slow-corner views of the kit, read by synthesis and every layout stage
KIT_VIEWS       = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS) $(MACRO_LIBS)
# The constraints source the SDC procedures of the sign-off install.
SDC_PROCS       = $(SIGNOFF_DIR)/sdc.tcl

# Stages that source flow/common.tcl
LAYOUT_INPUTS   = flow/common.tcl $(KIT_VIEWS) $(FUNC_SDC) $(SDC_PROCS) $(PLATFORM_DIR)/setRC.tcl
LAYOUT_SETTINGS = PNR_TOOL LAYOUT_DONT_USE

# Stages that source flow/corners.tcl
CORNER_INPUTS   = $(LAYOUT_INPUTS) flow/corners.tcl $(FAST_LIBS)
CORNER_SETTINGS = $(LAYOUT_SETTINGS) CLOCK_PORTS SLVT_SHARE_MAX SLVT_SWAP_MARGIN SLVT_SWAP_PATHS SLVT_SWAP_ROUNDS

# ----------------------------------------------------------------------------
# Stamp recipe
# ----------------------------------------------------------------------------

# Recipe of a stamp, whose prerequisites are the stage's input files:
# +$(call stamp,SETTING ...). Files of the build folder are listed relative
# to it, so that the folder gives the same stamp from a clone that names it
# by another path.
#
# The plus sign runs the recipe under make -n and make -t too. A dry run then
# lists the stages whose inputs have changed so far, but not those that their
# new outputs would start, and leaves out inputs not yet written. make -t
# writes the stamps of the outputs that it marks as up to date.
define stamp
@mkdir -p $(@D); \
{ md5sum $(wildcard $(filter-out FORCE,$^)) | sed 's|  $(BUILD)/|  BUILD/|'; \
  printf '%s\n' $(foreach name,$(1),'$(name) = $($(name))'); } > $@.new; \
if cmp -s $@.new $@; then rm $@.new; \
else echo "changed inputs of $(basename $@):"; \
  if [ -f $@ ]; then diff $@ $@.new | sed -n 's/^> /  /p'; else echo "  no stamp yet"; fi; \
  mv $@.new $@; fi
endef

# Every stamp is checked on every run.
.PHONY: FORCE
FORCE:

# FORCE must not become the default goal of the makefile that includes this.
.DEFAULT_GOAL :=
