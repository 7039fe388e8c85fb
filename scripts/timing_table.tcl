# ============================================================================
# timing_table.tcl    Failing endpoints by unit at the slow corner
# ============================================================================

source flow/corners.tcl

set db_file  $env(TABLE_DB)
set out_file $env(TABLE_OUT)
set budget   $env(TABLE_BUDGET)
set budget_gate $env(TABLE_BUDGET_GATE)

read_single_corner slow
read_db $db_file
# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Units of an instance name
# ----------------------------------------------------------------------------

# Lane index and register name are dropped, and at most three levels kept,
# so that the four lanes count as one unit.
proc unit_of {pin_name} {
  set name [string map {\\ ""} $pin_name]
  if {[string first / $name] < 0} {
    return "port"
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  regsub {^g_lane\[[0-9]+\]\.u_lane\.} $inst "lane." inst
  set parts [split $inst .]
  set parts [lrange $parts 0 end-1]
  if {[llength $parts] == 0} {
    return "top"
  }
  join [lrange $parts 0 2] .
}

proc kind_of {pin} {
  if {[get_property $pin is_port]} {
    return "port"
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match fake* $master]} {
    return "SRAM"
  }
  if {[string match ICG* $master]} {
    return "gate"
  }
  return "flop"
}

# ----------------------------------------------------------------------------
# Failing endpoints of clk
# ----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
puts "timing_table: [llength $ends] failing endpoints"

set units {}
foreach end $ends {
  set pin   [get_property $end endpoint]
  set name  [get_full_name $pin]
  set unit  [unit_of $name]
  set slack [get_property $end slack]
  if {![dict exists $units $unit]} {
    # Worst path of the unit: its depth, and its delay from the launching
    # register's output, which leaves out clock to output and setup
    set points [get_property $end points]
    set first  [lindex $points [expr {[llength $points] > 1 ? 1 : 0}]]
    set start_time [get_property $first arrival]
    set end_time   [get_property [lindex $points end] arrival]
    set depth 0
    foreach point $points {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin direction] eq "output" && ![get_property $point_pin is_port]} {
        incr depth
      }
    }
    set start_name [get_full_name [get_property $end startpoint]]
    dict set units $unit [dict create count 0 worst $slack depth $depth \
      logic [expr {$end_time - $start_time}] kind [kind_of $pin] \
      start [unit_of $start_name] path "$start_name -> $name"]
  }
  dict with units $unit {
    incr count
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set file [open $out_file w]
puts $file [format "%-44s %6s %9s %6s %9s %-6s %s" unit count worst depth delay kind "from unit"]
foreach unit [lsort -command {apply {{a b} {
    expr {[dict get $::units $a worst] < [dict get $::units $b worst] ? -1 : 1}
  }}} [dict keys $units]] {
  set row [dict get $units $unit]
  puts $file [format "%-44s %6d %9.1f %6d %9.1f %-6s %s" $unit [dict get $row count] \
    [dict get $row worst] [dict get $row depth] [dict get $row logic] [dict get $row kind] [dict get $row start]]
}
puts $file ""
puts $file "Budget: $budget ps of logic and wire into a flop, $budget_gate ps into an SRAM input or a gate enable."
puts $file "Worst path of each unit:"
foreach unit [dict keys $units] {
  puts $file "  $unit: [dict get $units $unit path]"
}
close $file
puts "timing_table: written to $out_file"
