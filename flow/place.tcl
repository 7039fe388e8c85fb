# ============================================================================
# place.tcl    Global placement, scan stitch, repair, detailed placement
# ============================================================================

source flow/common.tcl
set out_dir $env(PLACE_DIR)

read_libraries
read_db $env(FLOORPLAN_DIR)/$design.odb
read_constraints

source $rules_dir/padding.tcl
source $rules_dir/clock_layers.tcl
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock [join [list [lindex $clock_trunk_layers 0] [lindex $clock_trunk_layers end]] -]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set start [clock seconds]
global_placement -timing_driven -density $env(PLACE_DENSITY)
puts "place: global placement took [expr {[clock seconds] - $start}] s"
write_db $out_dir/1_global.odb

# The lane regions only guide global placement. Repair buffers join no group,
# so the regions go before repair and legalization.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl
write_db $out_dir/2_stitched.odb

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, so that no port drives or
# is driven by logic directly.
set start [clock seconds]
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $env(SETUP_MARGIN)
puts "place: repair took [expr {[clock seconds] - $start}] s"
report_stage repair $out_dir
write_db $out_dir/3_repaired.odb

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

set start [clock seconds]
detailed_placement
improve_placement
check_placement -verbose
puts "place: detailed placement took [expr {[clock seconds] - $start}] s"

estimate_parasitics -placement
report_stage placed $out_dir

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def
