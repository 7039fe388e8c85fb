# ============================================================================
# spef.tcl    Parasitics of the final layout for hand-off
# ============================================================================

set design    $env(DESIGN)
set views_dir $env(VIEWS_DIR)

read_db $env(FINAL_DIR)/$design.odb

# ----------------------------------------------------------------------------
# Via resistance
# ----------------------------------------------------------------------------

# The extraction rules give the cuts no resistance. Each cut layer takes the
# value of the kit's RC file, which is in kilohms, as sign-off's extraction
# does.
set tech [ord::get_db_tech]
set rc_file [open $env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    puts "spef: $cut [format %.1f [expr {$kilohms * 1000.0}]] ohm"
  }
}
close $rc_file

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's rules hold a single model, so the maximum and minimum RC views are
# one extraction. Sign-off times its slow and fast corners on the same one.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views_dir/${design}_max.spef
file copy -force $views_dir/${design}_max.spef $views_dir/${design}_min.spef
