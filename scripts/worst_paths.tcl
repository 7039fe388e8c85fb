# ============================================================================
# worst_paths.tcl    Worst paths of a sign-off layout, one corner
# ============================================================================

set mode         $env(PATHS_MODE)
set corner       $env(PATHS_CORNER)
set signoff_out  $env(PATHS_SIGNOFF)
set report_file  $env(PATHS_REPORT)
set path_count   10

proc fail {message} {
  puts "worst_paths: FAIL, $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set sdc_files [dict create func $env(FUNC_SDC) shift $env(SHIFT_SDC)]
set corner_libs [dict create SS $env(SLOW_LIBS) FF $env(FAST_LIBS)]
if {![dict exists $sdc_files $mode]} {
  fail "no constraints for mode $mode"
}
if {![dict exists $corner_libs $corner]} {
  fail "no libraries for corner $corner"
}

set layout [file join $signoff_out layout final.def]
set spef   [file join $signoff_out parasitics $corner.spef]
foreach file [list $layout $spef [dict get $sdc_files $mode]] {
  if {![file readable $file]} {
    fail "$mode $corner: cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}

# The kit's libraries give timing groups on output ports, each a warning.
suppress_message STA 1212

# Sign-off reads its own corrected copies of some kit libraries, kept under
# liberty/ by their full path, so such a copy replaces the kit's file here.
set libraries {}
foreach lib [concat [dict get $corner_libs $corner] $env(MACRO_LIBS)] {
  set copy [file join $signoff_out liberty [string trimleft $lib /]]
  if {[file exists $copy]} {
    set lib $copy
  }
  read_liberty $lib
  lappend libraries $lib
}

# The layout is read from the DEF beside the database, because the session
# also runs in the place-and-route tool, which can't read the database's schema.
read_def $layout

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The port budgets sit at the mean clock arrival of the routed tree, which
# the constraints measure on the extracted wires, and only once the tree is
# marked as built. So the SPEF and the mark come first.
read_spef $spef
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]

# Propagated clocks, OCV and CRPR
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_crpr_enabled 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The arrival asked for by the constraints fixes each net's reduced load
# model before set_load, so the SPEF is read again to time the port loads.
read_spef $spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Times in ps to the femtosecond, so that the parser can check the sum of
# every path's delays.
set_cmd_units -time ps -capacitance fF

set channel [open $report_file w]
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel "units ps"
puts $channel "layout $layout"
puts $channel "parasitics $spef"
foreach lib $libraries {
  puts $channel "liberty $lib"
}
close $channel

proc mark {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

# Paths into named pins alone, such as the two hops of a scan splice
if {[info exists env(PATHS_TO)]} {
  foreach pin $env(PATHS_TO) {
    foreach delay {min max} {
      mark $report_file "to $pin $delay"
      report_checks -path_delay $delay -to [get_pins $pin] -format full_clock_expanded -digits 3 >> $report_file
    }
  }
  puts "worst_paths: paths to [llength $env(PATHS_TO)] pins, $mode $corner, written to $report_file"
  exit
}

foreach delay {max min} {
  mark $report_file "worst $delay"
  report_worst_slack -$delay -digits 3 >> $report_file
}

foreach delay {max min} {
  mark $report_file "paths $delay"
  report_checks -path_delay $delay -group_path_count $path_count -sort_by_slack \
    -format full_clock_expanded -fields {input_pin} -digits 3 >> $report_file
  mark $report_file "end paths $delay"
}

puts "worst_paths: $mode $corner written to $report_file"
