# ============================================================================
# tools.mk    Commands of synthesis and place-and-route
# ============================================================================

SYNTH_TOOL    = gatesyn
PNR_TOOL      = laypnr
SIM_TOOL      = poppy

# Synthesis script and its run
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_RUN     = $(SYNTH_TOOL) $(SYNTH_SCRIPT)
# Cells, area and estimated slack from the end of the log
SYNTH_SUMMARY = grep -h 'FLOW-040'

# Layout stages run as scripts; the log goes beside each stage's database.
PNR_RUN       = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit
PNR_LOG       = -log
# Detailed routing takes its own thread count.
ROUTE_RUN     = $(PNR_TOOL) -threads $(ROUTE_THREADS) -no_splash -exit

# Holds the clock trunk nets to their layers in both routers
TRUNK_LAYERS_HOOK = tools/hooks/trunk_layers.tcl
export TRUNK_LAYERS_HOOK

# Four-state simulation of a testbench and its sources
SIM_RUN       = $(SIM_TOOL) sim
