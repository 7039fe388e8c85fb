# ============================================================================
# check_floorplan.tcl    Placed design against the floorplan targets
# ============================================================================

# Run by make check_floorplan in openroad; exits 1 on any failed target.

set design      $env(DESIGN)
set placed      $env(FLOORPLAN_DEF)
# A spare flop sits in no chain until an ECO takes it into the logic.
set spare_prefix $env(SPARE_PREFIX)
set selftest    $env(FLOORPLAN_SELFTEST)
set synth_area  $env(SYNTH_DIR)/area.rpt
set failures    0

proc check {name ok detail} {
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr ::failures
  }
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_util      0.63
set target_aspect    0.5
set signal_layers    M2-M7
set clock_layers     M6-M7
set reserved_layers  {M6 M7}
set reserved_every   4
set north_order      {in_ rec_ nbr_ lvl_}
set west_prefixes    {clk rst_n ring_ scan_}
set lane_masters     {fakeregfile_64x64 fakeram_256x64}
set line_master      fakeram_256x128

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $placed

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_urx [$core xMax]
set core_ury [$core yMax]
set core_width  [expr {double($core_urx - $core_llx) / $dbu}]
set core_height [expr {double($core_ury - $core_lly) / $dbu}]

proc area_of {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# The outline is sized from the synthesized area, cells and macros.
set report [open $synth_area]
regexp {area\s+([0-9.]+)} [read $report] -> netlist_area
close $report
set util   [expr {$netlist_area / ($core_width * $core_height)}]
set aspect [expr {$core_height / $core_width}]

check utilization [expr {abs($util - $target_util) <= 0.01}] \
  [format "%.3f of a %.1f x %.1f um core (target %.2f)" $util $core_width $core_height $target_util]

# Placed area beside it: cells, macros and taps, without fill, with and
# without the spares
set placed_area 0.0
set spare_area  0.0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  set area [area_of $inst]
  set placed_area [expr {$placed_area + $area}]
  if {[string match $spare_prefix* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
puts [format "INFO  %-28s %.3f with spares, %.3f without (%.1f um2 of spares)" "placed utilization" \
  [expr {$placed_area / $core_area}] [expr {($placed_area - $spare_area) / $core_area}] $spare_area]
check aspect [expr {abs($aspect - $target_aspect) <= 0.01}] \
  [format "%.3f (target %.2f)" $aspect $target_aspect]

# ----------------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------------

# Obstructions on the reserved layers from edge to edge of the die, and no
# supply shape on them.
set tech [[ord::get_db] getTech]
set die  [$block getDieArea]
foreach layer_name $reserved_layers {
  set layer     [$tech findLayer $layer_name]
  set pitch     [$layer getPitch]
  set direction [$layer getDirection]
  set across    [expr {$direction eq "HORIZONTAL" ? [$die dy] : [$die dx]}]
  set expected  [expr {int($across / $pitch / $reserved_every)}]
  set blocked   {}
  set short     0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} {
      continue
    }
    if {$direction eq "HORIZONTAL"} {
      lappend blocked [list [$box yMin] [$box yMax]]
      incr short [expr {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]}]
    } else {
      lappend blocked [list [$box xMin] [$box xMax]]
      incr short [expr {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]}]
    }
  }
  check "reserved $layer_name" [expr {abs([llength $blocked] - $expected) <= 1 && $short == 0}] \
    "[llength $blocked] tracks blocked, about $expected expected, $short short of the die edges"

  set clashes 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        # Spans across the layer's direction, of wires and of via pads
        set boxes {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          lassign [$shape getViaXY] via_x via_y
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq $layer_name} {
              lappend boxes [list [expr {[$via_box xMin] + $via_x}] [expr {[$via_box yMin] + $via_y}] \
                [expr {[$via_box xMax] + $via_x}] [expr {[$via_box yMax] + $via_y}]]
            }
          }
        } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
          lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach box $boxes {
          lassign $box x_min y_min x_max y_max
          if {$direction eq "HORIZONTAL"} {
            set low $y_min
            set high $y_max
          } else {
            set low $x_min
            set high $x_max
          }
          foreach span $blocked {
            if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
              if {$clashes < 3} {
                puts "  $net_name on $layer_name at [lmap value $box {expr {double($value) / $dbu}}]"
              }
              incr clashes
            }
          }
        }
      }
    }
  }
  check "supply clear of $layer_name" [expr {$clashes == 0}] "$clashes supply shapes on reserved tracks"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set lane_count 0
set line_flush 0
set bad_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  if {$master in $lane_masters} {
    incr lane_count
    if {$orient ni {R0 MY} || [$box yMin] != $core_lly} {
      lappend bad_macros "[$inst getName] $orient"
    }
  } elseif {$master eq $line_master} {
    if {$orient ne "R0"} {
      lappend bad_macros "[$inst getName] $orient"
    }
    if {[$box xMax] == $core_urx} {
      incr line_flush
    }
  }
}
check "lane SRAMs" [expr {$lane_count == 16 && [llength $bad_macros] == 0}] \
  "$lane_count flush with the south edge in N or FN; wrong: [join $bad_macros {, }]"
check "line SRAMs" [expr {$line_flush >= 1}] "$line_flush flush with the east edge, pins facing west"

# Keep-outs: no standard cell overlaps a macro.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set overlaps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
      incr overlaps
    }
  }
}
check "keep-outs" [expr {$overlaps == 0}] "$overlaps cells over a macro"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set edges  {}
set spans  {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMax] == [$die yMax]} {
        dict set edges $name north
      } elseif {[$box xMin] == [$die xMin]} {
        dict set edges $name west
      } else {
        dict set edges $name other
      }
      foreach prefix $north_order {
        if {[string first $prefix $name] == 0} {
          dict lappend spans $prefix $x
        }
      }
    }
  }
}

set misplaced {}
dict for {name edge} $edges {
  set want west
  foreach prefix $north_order {
    if {[string first $prefix $name] == 0} {
      set want north
    }
  }
  if {$edge ne $want} {
    lappend misplaced "$name $edge"
  }
}
check "pin sides" [expr {[llength $misplaced] == 0}] \
  "[dict size $edges] pins; off their edge: [join [lrange $misplaced 0 4] {, }]"

set ordered 1
set previous -1
foreach prefix $north_order {
  set xs [lsort -integer [dict get $spans $prefix]]
  if {[lindex $xs 0] <= $previous} {
    set ordered 0
  }
  set previous [lindex $xs end]
}
check "north pin order" $ordered "west to east: $north_order"

lassign [split $signal_layers -] low high
set low_level  [[$tech findLayer $low] getRoutingLevel]
set high_level [[$tech findLayer $high] getRoutingLevel]
set off_layers [lsort -unique [lmap layer $layers {
  set level [[$tech findLayer $layer] getRoutingLevel]
  expr {$level < $low_level || $level > $high_level ? $layer : [continue]}
}]]
check "pin layers" [expr {[llength $off_layers] == 0}] "on $signal_layers; others: $off_layers"

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

check "signal layers" [expr {$env(SIGNAL_LAYERS) eq $signal_layers}] "flow $env(SIGNAL_LAYERS), target $signal_layers"
check "clock trunk layers" [expr {$env(CLOCK_TRUNK_LAYERS) eq $clock_layers}] "flow $env(CLOCK_TRUNK_LAYERS), target $clock_layers"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A spare flop is unused while its scan input stays on its group's tie net.
proc unused_spare {inst} {
  if {![regexp "^(${::spare_prefix}\\d+)_" [$inst getName] -> group]} {
    return 0
  }
  set scan_in [[$inst findITerm SI] getNet]
  expr {$scan_in ne "NULL" && [$scan_in getName] eq "${group}_tie"}
}

# The self-test takes the prefix off one unused spare flop, which must then
# fail as a flop on no chain.
if {$selftest} {
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [unused_spare $inst]} {
      puts "self-test: [$inst getName] renamed unchained_flop"
      $inst rename unchained_flop
      break
    }
  }
}

# Each chain runs back from scan_out through SI pins to scan_in.
set chained 0
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  set first 1
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0 && !$first} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    # Repair may put buffers or inverters on a chain.
    if {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
      continue
    }
    if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} {
      if {[llength [$net getBTerms]] == 0 || $first} {
        lappend chain_faults "chain $chain breaks after $length flops"
      }
      break
    }
    if {$first && [string match *first_stage* [$driver getName]]} {
      lappend chain_faults "chain $chain ends on [$driver getName]"
    }
    set first 0
    incr length
    set net [[$driver findITerm SI] getNet]
  }
  incr chained $length
}
set scan_flops  0
set spare_flops 0
set used_spares 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[unused_spare $inst]} {
    incr spare_flops
  } else {
    incr scan_flops
    if {[string match $spare_prefix* [$inst getName]]} {
      incr used_spares
    }
  }
}
check "scan chains" [expr {[llength $chain_faults] == 0 && $chained == $scan_flops}] \
  "$chained of $scan_flops scan flops on 8 chains, $used_spares taken from the spares, $spare_flops unused spare flops left out; [join $chain_faults {, }]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures targets failed"
  exit 1
}
puts "check_floorplan: all targets met"
