# ============================================================================
# cts.tcl    Clock trees, timing repair at both corners
# ============================================================================

source flow/corners.tcl
set out_dir $env(CTS_DIR)

read_corner_libraries
read_db $env(PLACE_DIR)/$design.odb
read_constraints

source $rules_dir/padding.tcl
source $rules_dir/clock_layers.tcl
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock [join [list [lindex $clock_trunk_layers 0] [lindex $clock_trunk_layers end]] -]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which reaches them well
# before the registers. Their clock pins are taken off before the tree and
# joined to leaf nets of the register tree after it. A pin behind a port
# gate of its own is taken off with its gate, and the gate's clock pin joins
# the tree again after it.
proc port_gate {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![[[$iterm getInst] getMaster] isBlock]} {
      return ""
    }
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

set sram_clock_pins {}
set port_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net  [$iterm getNet]
    set gate [port_gate $net]
    if {$gate ne ""} {
      set gate_clock [$gate findITerm CLK]
      if {![dict exists $port_gates [$gate getName]]} {
        dict set port_gates [$gate getName] [[$gate_clock getNet] getName]
      }
      set net [$block findNet [dict get $port_gates [$gate getName]]]
    }
    set root ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set root $pin
      }
    }
    lappend sram_clock_pins [list $iterm $root [$net getName] $gate]
    $iterm disconnect
  }
}
dict for {gate_name net_name} $port_gates {
  [[$block findInst $gate_name] findITerm CLK] disconnect
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off, [dict size $port_gates] of them behind port gates"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

set start [clock seconds]
estimate_parasitics -placement
clock_tree_synthesis \
  -max_skew  $env(CTS_MAX_SKEW) \
  -buf_list  $env(CTS_BUFFERS) \
  -root_buf  $env(CTS_ROOT_BUFFER)
puts "cts: tree took [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------------

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[[$iterm getMTerm] getName] eq "CLK" && [string match *DFF* [$master getName]] || \
        [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [$master getName]]}
}

# Leaf nets below a root net, down through the tree's buffers and inverters
# but not through clock gates, whose own trees are separate.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[is_register_clock $iterm]} {
        set has_register 1
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$has_register} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Each SRAM clock pin gets a strong buffer of its own, driven from the parent
# net of the nearest leaf buffer of its tree. An SRAM clock pin loads as much
# as forty register clock pins, so hanging it on a leaf net would clock that
# leaf and the SRAM late. Pins of one macro on the same clock share a buffer.
# A port gate drives its pin's buffer and is tapped one level higher, on the
# net into that parent buffer, so that the gate's delay takes the place of
# one tree level and the pin arrives with the registers.
set leaves_of  {}
set sram_groups {}
foreach entry $sram_clock_pins {
  lassign $entry iterm root name gate
  set inst [$iterm getInst]
  if {$root eq ""} {
    set root_net [[$block findBTerm clk] getNet]
  } else {
    set root_net [$root getNet]
  }
  if {![dict exists $leaves_of [$root_net getName]]} {
    dict set leaves_of [$root_net getName] [leaf_nets $root_net]
  }
  set source [expr {$gate eq "" ? "tree" : [$gate getName]}]
  dict lappend sram_groups [list [$inst getName] $source] [list $iterm [$root_net getName] $gate]
}

proc input_net {inst} {
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
      return [$input getNet]
    }
  }
  return ""
}

set sram_buffer_master [[$block getDataBase] findMaster $env(CTS_SRAM_BUFFER)]
set sram_index 0
dict for {group entries} $sram_groups {
  lassign [lindex $entries 0] first_iterm root_name gate
  lassign $group inst_name source
  lassign [$first_iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $root_name] {
    lassign [[net_driver $leaf] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set leaf_buffer [[net_driver $best] getInst]
  set parent [input_net $leaf_buffer]
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$sram_index]
  set net    [odb::dbNet_create $block sram_clock_net_$sram_index]
  $net setSigType CLOCK
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }

  if {$gate eq ""} {
    [$buffer findITerm A] connect $parent
    set tap $parent
  } else {
    # The gate's own output net feeds the buffer. Where the parent buffer
    # is the root of the tree, the gate hangs on the parent net itself.
    set parent_driver [net_driver $parent]
    set tap $parent
    if {$parent_driver ne "" && [string match {BUF*} [[[$parent_driver getInst] getMaster] getName]]} {
      set tap [input_net [$parent_driver getInst]]
    }
    set gate_net [[$gate findITerm GCLK] getNet]
    [$buffer findITerm A] connect $gate_net
    [$gate findITerm CLK] connect $tap
    $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $gate setPlacementStatus PLACED
  }
  puts [format "cts: %s %s clocked by sram_clock_buffer_%d from %s, leaf %.1f um away" \
    $inst_name $source $sram_index [$tap getName] [expr {$best_distance / 1000.0}]]
  incr sram_index
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The timer sees the gated branches later than the builder did, and the SRAM
# buffers are new, so the tree is evened out once more as the timer sees it.
repair_clock_tree -max_skew $env(CTS_MAX_SKEW)

puts "cts: after the tree"
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_corners tree $out_dir
write_db $out_dir/1_tree.odb

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

set start [clock seconds]
set_opt_config -area_per_period $env(AREA_PER_PERIOD)
repair_design
repair_timing -setup -setup_margin $env(CTS_SETUP_MARGIN)
swap_late_cells $env(SLVT_SWAP_MARGIN) $env(SLVT_SWAP_PATHS) $env(SLVT_SWAP_ROUNDS) $out_dir/late_paths.rpt
repair_timing -hold  -hold_margin  $env(CTS_HOLD_MARGIN)
puts "cts: repair took [expr {[clock seconds] - $start}] s"

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "cts: after repair"
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_corners repaired $out_dir
report_slvt_share

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def
write_sdc $out_dir/$design.sdc
