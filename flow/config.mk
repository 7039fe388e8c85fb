# ============================================================================
# config.mk    Flow settings by stage
# ============================================================================

DESIGN        = organetto_tq
BUILD         = build/flow
THREADS      ?= 4

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR   = /opt/signoff

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

RTL_FILES     = rtl/tq_pkg.sv $(filter-out rtl/tq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC      = constraints/func.sdc
SHIFT_SDC     = constraints/shift.sdc

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# Threshold flavours, the first one giving flops and clock buffers. The
# layout stages read the fastest flavour too, for the cells of late paths
# alone, and synthesis does not.
VT_FLAVORS    = R L SL
SYNTH_VT_FLAVORS = R L

LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR       = $(PLATFORM_DIR)/lef
TECH_LEF      = $(LEF_DIR)/asap7_tech_1x_201209.lef
VT_NAME_R     = RVT
VT_NAME_L     = LVT
VT_NAME_SL    = SLVT

slow_libs     = $(foreach vt,$(1), \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_NAME_$(vt))_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(VT_NAME_$(vt))_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(VT_NAME_$(vt))_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(VT_NAME_$(vt))_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(VT_NAME_$(vt))_SS_nldm_211120.lib.gz)
SLOW_LIBS     = $(call slow_libs,$(VT_FLAVORS))
# Synthesis reads its own flavours, also where a check reruns it
SYNTH_SLOW_LIBS = $(call slow_libs,$(SYNTH_VT_FLAVORS))
CELL_LEFS     = $(foreach vt,$(VT_FLAVORS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS      = $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# ----------------------------------------------------------------------------
# Libraries, fast corner
# ----------------------------------------------------------------------------

FAST_LIBS     = $(foreach vt,$(VT_FLAVORS), \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(VT_NAME_$(vt))_FF_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(VT_NAME_$(vt))_FF_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(VT_NAME_$(vt))_FF_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(VT_NAME_$(vt))_FF_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(VT_NAME_$(vt))_FF_nldm_211120.lib.gz)

# ----------------------------------------------------------------------------
# Macros, one typical view serving both corners
# ----------------------------------------------------------------------------

MACROS        = fakeregfile_64x64 fakeram_256x64 fakeram_256x128
MACRO_LIBS    = $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
MACRO_LEFS    = $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN and swaps to SDFH.
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Repair in the layout stages may size the swapped-in scan flops among
# themselves, so the scan flops are barred in synthesis only.
LAYOUT_DONT_USE = $(filter-out SDF*,$(DONT_USE)) *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_EFFORT  = medium
# Kept as modules, so that every cell of a lane carries the lane's name
KEEP_MODULES  = tq_lane

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core is sized from the synthesized area at this utilization and
# aspect (height over width).
CORE_UTIL         = 0.63
CORE_ASPECT       = 0.5
CORE_MARGIN       = 2.16
CORE_UTIL_TOLERANCE = 0.01
LANES             = 4
# Share of the vertical tracks in a pin channel that pin escapes may take
CHANNEL_TRACK_USE = 0.5
# Narrowest channel, room for the hold buffers of the SRAM inputs
CHANNEL_MIN       = 4.32
PIN_LAYER_NORTH   = M5
PIN_LAYER_WEST    = M4
TAP_DISTANCE      = 25
SITE              = asap7sc7p5t

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

SIGNAL_LAYERS     = M2-M7
CLOCK_PORTS       = clk ring_clk
CLOCK_TRUNK_LAYERS = M6-M7
RESERVED_LAYERS   = M6 M7
RESERVED_EVERY    = 4
PADDING_MIN_PINS  = 6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

PLACE_DENSITY     = 0.70
# Logic and wire that a stage may take at the slow corner, into a flop and
# into an SRAM input or a gate enable (ps)
STAGE_BUDGET      = 426
GATE_BUDGET       = 380
SLVT_SHARE_MAX    = 0.25
# Cells of paths within this slack (ps) take the fastest flavour after each
# setup repair: paths read a round, and rounds
SLVT_SWAP_MARGIN  = 5
SLVT_SWAP_PATHS   = 2000
SLVT_SWAP_ROUNDS  = 4
SETUP_MARGIN      = 0
HOLD_MARGIN       = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Tree limit, below the 60 ps target to leave room for routing
CTS_MAX_SKEW      = 40
CTS_BUFFERS       = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER   = BUFx16f_ASAP7_75t_L
# Own buffer of each SRAM on the register tree
CTS_SRAM_BUFFER   = BUFx16f_ASAP7_75t_L
CTS_SETUP_MARGIN  = 5
CTS_HOLD_MARGIN   = 5
# Area that repair may spend for each percent of the period
AREA_PER_PERIOD   = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

ROUTE_THREADS    ?= 4
ROUTE_SETUP_MARGIN = 0
ROUTE_HOLD_MARGIN = 10
# Hold margin of the routed repair, for the few ps by which sign-off's
# extraction reads hold at the fast corner worse than the flow's
ECO_HOLD_MARGIN   = 0
# Each flavour takes its own fill, because the rows carry the implant of the
# cells beside them.
FILL_CELLS        = $(foreach vt,$(VT_FLAVORS),DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) \
                      DECAPx4_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) \
                      FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A group: role, cell and count. The widest gates are the half-drive ones,
# whose runs of free sites are found near every cell of the lanes.
SPARE_CELLS       = tielo:TIELOx1:1 inv:INVx1:2 buf:BUFx4:2 nand2:NAND2x1:2 nor2:NOR2x1:2 \
                    aoi21:AOI21x1:1 oai21:OAI21x1:1 aoi22:AOI22xp5:1 oai22:OAI22xp5:1 \
                    xor2:XOR2xp5:1 xnor2:XNOR2xp5:1 sdff:SDFHx1:2
SPARE_VT          = L
# Anchor grid (um), the reach that every cell must have to a spare of each
# type (um), and the reach that the groups aim at, with room for a group's
# spread
SPARE_PITCH       = 20
SPARE_REACH       = 30
SPARE_AIM         = 28
# A cell that no free run of a type can serve within the reach aims at the
# nearest run plus this (um).
SPARE_SLACK       = 2
# A cell given a group keeps the cells within this (um) from getting another
# in the same pass.
SPARE_SETTLE      = 15
SPARE_PASSES      = 5
# Routing rounds, each giving up the sites that left router markers
SPARE_ROUNDS      = 6
SPARE_LAYERS      = M2-M4
# Flops whose leaf nets take no spare flop: the backward slice of the level
# port, which captures lvl_ready with the block's thinnest hold
SPARE_CLOCK_KEEP_OFF = u_lvl_backward.*

# ----------------------------------------------------------------------------
# Ring ECO of release 2.2
# ----------------------------------------------------------------------------

# New wires stay below the clock trunks and reserved tracks of M6 and M7.
RING_LAYERS       = M2-M5

# ----------------------------------------------------------------------------
# Final outputs
# ----------------------------------------------------------------------------

# The SRAM views come with no layout, so their cells stay empty in the GDS.
GDS_ALLOW_EMPTY   = fake.*
KLAYOUT_TECH      = $(PLATFORM_DIR)/KLayout/asap7.lyt

export DESIGN BUILD THREADS PLATFORM_DIR SIGNOFF_DIR RTL_FILES FUNC_SDC SHIFT_SDC
export SLOW_LIBS SYNTH_SLOW_LIBS CELL_LEFS TECH_LEF MACROS MACRO_LIBS MACRO_LEFS DONT_USE LAYOUT_DONT_USE SYNTH_EFFORT KEEP_MODULES
export CORE_ASPECT CORE_MARGIN CORE_UTIL CORE_UTIL_TOLERANCE LANES CHANNEL_TRACK_USE CHANNEL_MIN
export PIN_LAYER_NORTH PIN_LAYER_WEST TAP_DISTANCE SITE SIGNAL_LAYERS CLOCK_PORTS CLOCK_TRUNK_LAYERS
export RESERVED_LAYERS RESERVED_EVERY PADDING_MIN_PINS PLACE_DENSITY SLVT_SHARE_MAX SLVT_SWAP_MARGIN SLVT_SWAP_PATHS SLVT_SWAP_ROUNDS
export SETUP_MARGIN HOLD_MARGIN FAST_LIBS CELL_GDS
export AREA_PER_PERIOD CTS_MAX_SKEW CTS_BUFFERS CTS_ROOT_BUFFER CTS_SRAM_BUFFER CTS_SETUP_MARGIN CTS_HOLD_MARGIN
export SPARE_LAYERS SPARE_CLOCK_KEEP_OFF
export ROUTE_THREADS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN ECO_HOLD_MARGIN FILL_CELLS GDS_ALLOW_EMPTY KLAYOUT_TECH
