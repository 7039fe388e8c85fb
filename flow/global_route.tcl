# ============================================================================
# global_route.tcl    Global routing, repair on routed estimates
# ============================================================================

source flow/corners.tcl
set out_dir $env(ROUTE_DIR)

read_corner_libraries
read_db $env(CTS_DIR)/$design.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

source $rules_dir/padding.tcl
source $rules_dir/clock_layers.tcl
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock [join [list [lindex $clock_trunk_layers 0] [lindex $clock_trunk_layers end]] -]

# The router takes a net into a clock gate for a leaf net, so the trunk nets
# are held to the trunk layers by name.
set trunk_nets [clock_trunk_nets]
source $env(TRUNK_LAYERS_HOOK)
puts "route: [llength $trunk_nets] clock trunk nets held to [join $clock_trunk_layers { and }]"

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow is accepted here so that its report is written, and make route
# refuses to start detailed routing while any is left.
set start [clock seconds]
global_route \
  -congestion_report_file $out_dir/congestion.rpt \
  -allow_congestion \
  -verbose
puts "route: global route took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_corners global $out_dir
write_db $out_dir/1_global.odb

# ----------------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------------

# The routes make the free branches of the tree faster than the gated ones,
# whose port registers then sit early against the mean arrival that the
# port budgets count from. The tree is evened out on the routed estimates.
set start [clock seconds]
repair_clock_tree -max_skew $env(CTS_MAX_SKEW)
puts "route: tree evened out in [expr {[clock seconds] - $start}] s"
report_clock_latency -scenes slow -digits 1

set start [clock seconds]
global_route -start_incremental
set_opt_config -area_per_period $env(AREA_PER_PERIOD)
repair_design
repair_timing -setup -setup_margin $env(ROUTE_SETUP_MARGIN)
swap_late_cells $env(SLVT_SWAP_MARGIN) $env(SLVT_SWAP_PATHS) $env(SLVT_SWAP_ROUNDS) $out_dir/late_paths.rpt
repair_timing -hold  -hold_margin  $env(ROUTE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
puts "route: repair took [expr {[clock seconds] - $start}] s"

check_placement -verbose
estimate_parasitics -global_routing
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_corners global_repaired $out_dir
report_slvt_share

write_db $out_dir/2_global_repaired.odb
