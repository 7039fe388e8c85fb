# ============================================================================
# rounding_repair.tcl    Timing repair of the ECO layout on extracted wires
# ============================================================================

source flow/corners.tcl
source flow/eco_common.tcl
set eco_dir $env(ROUNDING_LAYOUT_DIR)
set out_dir $env(ROUNDING_REPAIR_DIR)

read_corner_libraries
read_db $eco_dir/$design.odb
# The database holds the libraries of the start, so the fastest flavour's
# cells are added to it.
foreach lef $env(CELL_LEFS) {
  if {![string match *_SL_* $lef]} {
    continue
  }
  read_lef $lef
}
read_layout_rules

set block [ord::get_db_block]

read_spef -corner slow $eco_dir/$design.spef
read_spef -corner fast $eco_dir/$design.spef
report_corners before $out_dir

# ----------------------------------------------------------------------------
# Cells of release 1.1
# ----------------------------------------------------------------------------

# Kept cells of the start neither move nor change size, so repair works on
# the new cells and on buffers of its own. They are locked too, because a
# repair that widens a cell otherwise shifts its neighbours.
set kept {}
set kept_locked {}
set names [open $eco_dir/kept_cells.txt]
while {[gets $names name] >= 0} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "rounding_repair: kept cell $name is missing"
  }
  lappend kept $inst
}
close $names
set_dont_touch $kept
foreach inst $kept {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept_locked $inst
  }
}

remove_fillers
set before [cell_states]

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

set trunk_nets [clock_trunk_nets]
source $env(TRUNK_LAYERS_HOOK)

global_route -start_incremental
set start [clock seconds]
set_opt_config -area_per_period $env(AREA_PER_PERIOD)
repair_design
repair_timing -setup -setup_margin $env(ROUNDING_SETUP_MARGIN) -skip_cell_moves
puts "rounding_repair: setup repair took [expr {[clock seconds] - $start}] s"
report_worst_slack -max -digits 1

# The cells of every late path, kept cells too, take the fastest flavour of
# their own size, which changes neither their place nor their pins. The
# repair does not choose that flavour by itself.
proc swap_late_cells {} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set report [file join $::out_dir late_paths.rpt]
  report_checks -scenes slow -path_delay max -slack_max $::env(ROUNDING_SETUP_MARGIN) \
    -group_path_count $::env(ROUNDING_SWAP_PATHS) -endpoint_path_count 1 -digits 1 > $report
  set cells {}
  set paths [open $report]
  while {[gets $paths line] >= 0} {
    if {[regexp {^\s+[-\d.]+\s+[-\d.]+ [\^v] (\S+)/\S+ \((\S+)\)} $line -> name master]} {
      dict set cells $name $master
    }
  }
  close $paths
  set swapped 0
  dict for {name master} $cells {
    if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base]} {
      continue
    }
    set fast [$db findMaster ${base}_ASAP7_75t_SL]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$fast eq "NULL" || $inst eq "NULL"} {
      continue
    }
    $inst swapMaster $fast
    incr swapped
  }
  return $swapped
}

unset_dont_touch $kept
for {set round 1} {$round <= $env(ROUNDING_SWAP_ROUNDS)} {incr round} {
  set swapped [swap_late_cells]
  puts "rounding_repair: round $round, $swapped cells of late paths take the fastest flavour"
  report_worst_slack -max -digits 1
  if {$swapped == 0} {
    break
  }
}
set_dont_touch $kept

set start [clock seconds]
repair_timing -hold -hold_margin $env(ROUNDING_HOLD_MARGIN) -skip_cell_moves
puts "rounding_repair: hold repair took [expr {[clock seconds] - $start}] s"

set locked [lock_cells $before]
detailed_placement
release_cells $locked
release_cells $kept_locked
check_placement -verbose
unset_dont_touch $kept

# ----------------------------------------------------------------------------
# Changed cells and their routes
# ----------------------------------------------------------------------------

lassign [record_changes $before $out_dir/cells_changed.rpt rounding_repair] touched moved
foreach inst $kept {
  if {![string equal [$inst getLocation] [lindex [dict get $before [$inst getName]] 1]]} {
    error "rounding_repair: kept cell [$inst getName] was moved"
  }
}
destroy_wires $touched rounding_repair
route_changes $out_dir rounding_repair
extract_layout $out_dir

# The swaps run again on the extracted wires. A swap keeps every place and
# wire, so the fill and the parasitics stand.
for {set round 1} {$round <= $env(ROUNDING_SWAP_ROUNDS)} {incr round} {
  set swapped [swap_late_cells]
  puts "rounding_repair: extracted round $round, $swapped cells of late paths take the fastest flavour"
  if {$swapped == 0} {
    break
  }
}
write_layout $out_dir repaired
