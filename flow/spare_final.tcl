# ============================================================================
# spare_final.tcl    Fill, timing and views of the layout with spares
# ============================================================================

source flow/corners.tcl
set out_dir $env(SPARE_DIR)

read_corner_libraries
read_def $out_dir/spliced.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $rules_dir/padding.tcl

set block [ord::get_db_block]

# Spares stay out of reach of any later repair.
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "spare_final: $spares spare and tie cells"

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

# The DEF carries no supply rules, so the fill is joined by these.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose
check_wiring

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef -corner slow $out_dir/$design.spef
read_spef -corner fast $out_dir/$design.spef
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_corners spares $out_dir
report_slvt_share

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_def $out_dir/$design.def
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
# The database goes last, since make takes it as the mark of a whole run.
write_db      $out_dir/$design.odb

# ----------------------------------------------------------------------------
# Clock arrival spread
# ----------------------------------------------------------------------------

unset_timing_derate
report_clock_latency -scenes slow -digits 1
report_clock_latency -scenes fast -digits 1
