# ============================================================================
# stages.tcl    Synthesis rerun that writes the inner stages
# ============================================================================

# Same script as the flow, with -stages added to its synthesize call.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::env(SYNTH_DIR)/stages
}

source tools/synth.tcl
