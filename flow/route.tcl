# ============================================================================
# route.tcl    Detailed routing
# ============================================================================

source flow/corners.tcl
set out_dir $env(ROUTE_DIR)

read_corner_libraries
read_db $out_dir/2_global_repaired.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Repair may have added trunk nets since the global route.
source $rules_dir/clock_layers.tcl
set trunk_nets [clock_trunk_nets]
source $env(TRUNK_LAYERS_HOOK)
puts "route: [llength $trunk_nets] clock trunk nets held to [join $clock_trunk_layers { and }]"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The kit has no antenna rules, so the antenna cure has nothing to do.
set start [clock seconds]
detailed_route \
  -output_drc $out_dir/drc.rpt \
  -bottom_routing_layer [lindex [split $env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer    [lindex [split $env(SIGNAL_LAYERS) -] 1] \
  -skip_antennas \
  -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $start}] s"

check_wiring

write_db $out_dir/$design.odb
