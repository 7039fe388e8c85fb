# ============================================================================
# rounding_eco.tcl    Functional ECO of the rounding offset on the layout
# ============================================================================

source flow/corners.tcl
source flow/eco_common.tcl
set start_dir $env(FINAL_DIR)
set out_dir   $env(ROUNDING_LAYOUT_DIR)

read_corner_libraries
read_db $start_dir/$design.odb
read_layout_rules

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

read_spef -corner slow $start_dir/$design.spef
read_spef -corner fast $start_dir/$design.spef
report_corners start $out_dir

remove_fillers
set before [cell_states]
puts "rounding_eco: [dict size $before] cells at the start, fill removed"

# ----------------------------------------------------------------------------
# Old cones of the rebuilt registers
# ----------------------------------------------------------------------------

set trunk_nets [clock_trunk_nets]
source $env(TRUNK_LAYERS_HOOK)

global_route -start_incremental

# The cones of the rebuilt registers are taken out whole, as far as their
# gates serve no other load, so that their new cones are copied whole and
# placed where the old cones stood. Kept in part, an old cone leaves its new
# gates only the scattered free sites around it.
proc exclusive_cone {registers} {
  set cone {}
  set pending {}
  foreach inst $registers {
    lappend pending [[$inst findITerm D] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [dict exists $cone [$inst getId]]} {
        continue
      }
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set cone [$inst getId] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }

  # Gates with a load outside the cone stay, and so do the gates that feed them.
  set sinks {}
  foreach inst $registers {
    dict set sinks [$inst getId] 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {id inst} $cone {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
          dict unset cone $id
          set changed 1
          break
        }
        foreach load [$net getITerms] {
          set load_id [[$load getInst] getId]
          if {[$load isInputSignal] && ![dict exists $cone $load_id] && ![dict exists $sinks $load_id]} {
            dict unset cone $id
            set changed 1
            break
          }
        }
      }
    }
  }
  return [dict values $cone]
}

set rebuilt_registers {}
foreach inst [$block getInsts] {
  foreach pattern $env(ECO_REBUILT_CONES) {
    if {[string match $pattern [$inst getName]]} {
      lappend rebuilt_registers $inst
    }
  }
}
set old_cone [exclusive_cone $rebuilt_registers]
foreach inst $old_cone {
  odb::dbInst_destroy $inst
}
puts "rounding_eco: [llength $old_cone] gates of the cones of [llength $rebuilt_registers] registers taken out"

# ----------------------------------------------------------------------------
# Cones of the changed and new registers
# ----------------------------------------------------------------------------

# The graft reads every cell of the layout with the nets on its pins.
set table [open $out_dir/layout_cells.tsv w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![$master isBlock]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins "[expr {[$iterm isOutputSignal] ? {>} : {<}}][[$iterm getMTerm] getName]=[$net getName]"
  }
  puts $table "[$inst getName]\t[$master getName]\t[join $pins \t]"
}
close $table

puts [exec python3 flow/eco_graft.py --new $env(ROUNDING_NETLIST) --layout $out_dir/layout_cells.tsv \
        --changed {*}$env(ECO_CHANGED_REGISTERS) --out $out_dir/graft.tcl]
source $out_dir/graft.tcl

proc graft_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach cell $graft_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "rounding_eco: cell $name of $master not created"
  }
  foreach pin $pins {
    lassign $pin pin_name net_name
    if {$pin_name eq "SE"} {
      [$inst findITerm SE] connect $scan_enable
    } else {
      [$inst findITerm $pin_name] connect [graft_net $net_name]
    }
  }
}
set old_nets {}
foreach edit $graft_edits {
  lassign $edit name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [graft_net $net_name]
}
puts "rounding_eco: [llength $graft_cells] cells copied, [llength $graft_edits] register inputs rewired"

# Gates left without a load are swept, from the old inputs of the rewired
# registers back.
set pending $old_nets
set swept 0
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || $driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  set used 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  incr swept
}
puts "rounding_eco: $swept gates without a load swept"
global_connect

set kept [open $out_dir/kept_cells.txt w]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    puts $kept [$inst getName]
  }
}
close $kept
write_db $out_dir/1_updated.odb

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Every cell of the start that is still there stays where it is. The placer
# spreads the new cells among them from the places that the netlist update
# gave, and the legalizer then takes the new cells in groups, each with the
# groups before it held, so that the cones of the first registers get the
# free sites nearest to them.
set locked [lock_cells $before]
set start [clock seconds]
# A new gate on the output of a kept register takes the repair buffer of
# that output with the most loads, as the old gates did, so that the
# register keeps the load that its paths were closed with. Hold buffers
# are passed over.
proc buffer_outputs {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]
        || [string match hold* [$inst getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend outputs [$output getNet] {*}[buffer_outputs [$output getNet]]
      }
    }
  }
  return $outputs
}

set moved_loads 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set best ""
  set most 0
  foreach copy [buffer_outputs $net] {
    if {[llength [$copy getITerms]] > $most} {
      set best $copy
      set most [llength [$copy getITerms]]
    }
  }
  if {$best eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![dict exists $before [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $best
      incr moved_loads
    }
  }
}
puts "rounding_eco: $moved_loads new loads of kept registers moved to their repair buffers"

global_placement -incremental -timing_driven -density $env(ECO_PLACE_DENSITY) -keep_resize_below_overflow 0

proc new_fanin {registers before} {
  set cells {}
  set pending {}
  foreach inst $registers {
    lappend pending [[$inst findITerm D] getNet]
  }
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {![dict exists $before [$inst getName]]} {
        lappend cells $inst
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $cells]
}

# Each group holds the new flops that match its pattern and the new gates
# in their fan-in.
set groups {}
set grouped {}
foreach pattern $env(ECO_PLACE_GROUPS) {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
    }
  }
  set group {}
  foreach inst [concat $registers [new_fanin $registers $before]] {
    if {![dict exists $before [$inst getName]] && ![dict exists $grouped [$inst getId]]} {
      dict set grouped [$inst getId] 1
      lappend group $inst
    }
  }
  lappend groups $group
}
set rest {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" && ![dict exists $grouped [$inst getId]]} {
    lappend rest $inst
  }
}
lappend groups $rest
puts "rounding_eco: new cells placed in groups of [join [lmap group $groups {llength $group}] {, }]"

foreach group $groups {
  foreach inst $group {
    $inst setPlacementStatus NONE
  }
}
set placed {}
foreach group $groups {
  foreach inst $group {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $group {
    $inst setPlacementStatus LOCKED
  }
  lappend placed {*}$group
}
release_cells $placed
release_cells $locked
check_placement -verbose
puts "rounding_eco: new cells placed in [expr {[clock seconds] - $start}] s"
write_db $out_dir/2_placed.odb

# ----------------------------------------------------------------------------
# Clock pins of the new flops
# ----------------------------------------------------------------------------

# Each new flop goes to the nearest leaf net of the clock that the RTL gives
# it, at most eco_leaf_sinks new flops a leaf, so that no leaf buffer takes
# a large new load. The clock is found by walking up from the net that the
# netlist update chose, through buffers, to a clock gate or a port.
set eco_leaf_sinks $env(ECO_LEAF_SINKS)

proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list none ""]
    }
    if {![regexp {^(BUF|CKBUF|HB)} [[$driver getMaster] getName]]} {
      return [list cell [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Leaf nets: driven by a clock buffer, every load a register clock pin
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
    continue
  }
  set driver ""
  set sinks 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_register [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    } else {
      incr others
    }
  }
  if {$driver eq "" || $sinks == 0 || $others > 0 || ![regexp {^(BUF|CKBUF)} [[$driver getMaster] getName]]} {
    continue
  }
  lassign [$driver getLocation] x y
  dict lappend leaves [clock_root $net] [list $net $x $y]
}

set new_flops {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [is_register $inst]} {
    lappend new_flops $inst
  }
}

set leaf_load {}
set hookups [open $out_dir/clock_hookup.rpt w]
foreach inst $new_flops {
  set pin  [$inst findITerm CLK]
  set root [clock_root [$pin getNet]]
  if {![dict exists $leaves $root]} {
    error "rounding_eco: no leaf net of $root for [$inst getName]"
  }
  lassign [$inst getLocation] fx fy
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net x y
    set name [$net getName]
    if {[dict exists $leaf_load $name] && [dict get $leaf_load $name] >= $eco_leaf_sinks} {
      continue
    }
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin disconnect
  $pin connect $best
  dict incr leaf_load [$best getName]
  puts $hookups [format "%s\t%s\t%s\t%.1f" [$inst getName] $root [$best getName] [expr {double($best_distance) / $dbu}]]
}
close $hookups
puts "rounding_eco: [llength $new_flops] new flops on [dict size $leaf_load] leaf nets"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# New flops join a chain of their own clock in pairs, each pair before the
# nearest flop of the start, so that every chain keeps its polarity. A
# domain with an odd count puts an inverter behind its last flop.
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc nearest_chain_flop {inst candidates} {
  lassign [$inst getLocation] fx fy
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [$candidate getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

set chain_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend chain_flops [lindex [clock_root [[$inst findITerm CLK] getNet]] 1] $inst
  }
}

set new_by_clock {}
foreach inst $new_flops {
  set source [lindex [clock_root [[$inst findITerm CLK] getNet]] 1]
  # Gated leaves belong to the port behind their gate.
  if {![dict exists $chain_flops $source]} {
    set source [lindex [clock_root [[[[$block findInst $source] findITerm CLK] getNet]]] 1]
  }
  dict lappend new_by_clock $source $inst
}

set scan_enable [[$block findBTerm scan_en] getNet]
set stitches [open $out_dir/scan_insertions.rpt w]
set inverters 0
dict for {clock flops} $new_by_clock {
  set flops [lsort -command {apply {{a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
  }}} $flops]
  set candidates [dict get $chain_flops $clock]
  for {set index 0} {$index < [llength $flops]} {incr index 2} {
    set group [lrange $flops $index [expr {$index + 1}]]
    set next [nearest_chain_flop [lindex $group 0] $candidates]
    set scan_in [$next findITerm SI]
    set previous [$scan_in getNet]
    $scan_in disconnect
    foreach inst $group {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect [[$next findITerm SE] getNet]
      set previous [scan_output_net $inst]
    }
    if {[llength $group] == 1} {
      set last [lindex $group 0]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] "[$last getName]_scan_inv"]
      [$inverter findITerm A] connect $previous
      set previous [odb::dbNet_create $block "[$last getName]_scan_inv_out"]
      [$inverter findITerm Y] connect $previous
      $inverter setLocation {*}[$last getLocation]
      $inverter setPlacementStatus PLACED
      incr inverters
    }
    $scan_in connect $previous
    puts $stitches "$clock\t[join [lmap inst $group {$inst getName}] ,]\tbefore [$next getName]"
  }
}
close $stitches
puts "rounding_eco: new flops stitched, $inverters scan inverters"
global_connect

set locked [lock_cells $before]
detailed_placement
release_cells $locked
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed cells and their routes
# ----------------------------------------------------------------------------

lassign [record_changes $before $out_dir/cells_changed.rpt rounding_eco] touched moved
if {$moved} {
  error "rounding_eco: $moved cells of the start were moved"
}
destroy_wires $touched rounding_eco
route_changes $out_dir rounding_eco
extract_layout $out_dir
write_layout $out_dir rounding
