# ============================================================================
# final.tcl    Fill, supply connections and final views
# ============================================================================

source flow/corners.tcl
set out_dir $env(FINAL_DIR)

read_corner_libraries
read_db $env(ROUTE_DIR)/$design.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# The extracted wires reach the timer through the SPEF view.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef  $out_dir/$design.spef
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_corners final $out_dir
report_slvt_share

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db      $out_dir/$design.odb
write_def     $out_dir/$design.def
# Fill, decap and tap cells carry no logic and have no timing views.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out_dir/$design.v
write_sdc     $out_dir/$design.sdc

# ----------------------------------------------------------------------------
# Clock arrival spread
# ----------------------------------------------------------------------------

# Spread of the arrivals at every register and SRAM clock pin, without the
# derates, which the reports above add to the skew.
unset_timing_derate
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
