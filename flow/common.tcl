# ============================================================================
# common.tcl    Libraries and constraints shared by the stages
# ============================================================================

set design        $env(DESIGN)
set platform_dir  $env(PLATFORM_DIR)
set rules_dir     $env(RULES_DIR)

proc read_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(LAYOUT_DONT_USE)

  # Leave scan_en free in the layout, so that shift paths get hold repair too.
  unset_case_analysis [get_ports scan_en]
}

proc report_stage {stage dir} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_design_area
  report_checks -path_delay max -group_path_count 20 -format end > $dir/$stage.endpoints.rpt
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $dir/$stage.paths.rpt
  report_checks -path_delay min -group_path_count 5 > $dir/$stage.hold.rpt
}
