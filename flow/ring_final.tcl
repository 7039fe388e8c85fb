# ============================================================================
# ring_final.tcl    Timing and views of the ring ECO layout
# ============================================================================

source flow/corners.tcl
set out_dir $env(RING_LAYOUT_DIR)

read_corner_libraries
read_def $out_dir/spliced.def
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cells and wires
# ----------------------------------------------------------------------------

# No cell is added or moved, and the fill stays, so only the wiring is new.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_wiring
puts "ring_final: [llength [$block getInsts]] instances"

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
report_corners ring $out_dir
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
puts "ring_final: views written"
