# ============================================================================
# like.tcl    Synthesis that builds operators as an earlier run did
# ============================================================================

# Same script as the flow, with its synthesize call told to build every
# operator that the change leaves alone as the release 1.1 run built it, so
# that the layout keeps the most cells. The inner stages are written too,
# for the equivalence check, and do not change the netlist.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -like $::env(SYNTH_LIKE) -stages $::env(SYNTH_DIR)/stages
}

source tools/synth.tcl
