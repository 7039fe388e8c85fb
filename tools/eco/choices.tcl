# ============================================================================
# choices.tcl    Synthesis rerun that records its operator choices
# ============================================================================

# Same script as the flow, with the choices of its synthesize call written
# beside the netlist, for synthesize -like in the ECO's synthesis.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args
  report_choices > $::env(SYNTH_DIR)/choices.txt
}

source tools/synth.tcl
