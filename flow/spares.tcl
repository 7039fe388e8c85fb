# ============================================================================
# spares.tcl    Spare cell groups placed and tied on the routed layout
# ============================================================================

source flow/common.tcl
set out_dir $env(SPARE_DIR)

read_libraries
read_db $env(FINAL_DIR)/$design.odb
source $rules_dir/padding.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

remove_fillers

# ----------------------------------------------------------------------------
# Groups on the sites of the plan
# ----------------------------------------------------------------------------

# The plan puts every spare on a run of sites that the 2.0 fill held, clear
# of the padding of the cells beside it, so no 2.0 cell moves.
set before [$block getInsts]
set spares {}
set flops  {}
set groups {}

set plan [open $env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
  lassign $line group kind role copy cell x y orient
  set prefix [format "spare_g%03d" $group]
  set name [expr {$role eq "tielo" ? "${prefix}_tielo" : "${prefix}_${role}_$copy"}]
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: no cell $cell in the kit"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend spares $inst
  dict set groups $prefix 1
  if {[$master isSequential]} {
    lappend flops $inst
  }
}
close $plan
puts "spares: [llength $spares] cells in [dict size $groups] groups"
check_placement -verbose

# ----------------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------------

# Every signal input of a group, the flops' data, scan-in and scan-enable
# included, goes to the group's tie-low cell. Outputs stay open.
set tie_pins 0
foreach inst $spares {
  regexp {^(spare_g[0-9]+)_} [$inst getName] -> prefix
  set tie_net [$block findNet ${prefix}_tie]
  if {$tie_net eq "NULL"} {
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    set tie_cell [$block findInst ${prefix}_tielo]
    foreach iterm [$tie_cell getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} {
      continue
    }
    $iterm connect $tie_net
    incr tie_pins
  }
}
puts "spares: $tie_pins inputs tied low"

# ----------------------------------------------------------------------------
# Spare flop clocks
# ----------------------------------------------------------------------------

# A flop with a tied clock is an unclocked register to the timer, so each
# spare flop joins the leaf net of the nearest register of the 2.0 layout.
# Registers are binned by 10 um for the search.
set bin [expr {10 * $dbu}]
# A round may give up the clock pins of some flops (spare_markers.py).
set given_up {}
set avoid [open $env(SPARE_AVOID_REGISTERS)]
while {[gets $avoid line] >= 0} {
  dict set given_up $line 1
}
close $avoid
# Leaf nets that clock the flops behind a port's thin hold path take no
# spare flop, whose load would make their clock later (run 29).
set kept_off {}
foreach inst $before {
  if {[string match $env(SPARE_CLOCK_KEEP_OFF) [$inst getName]]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      dict set kept_off [[$clock getNet] getName] 1
    }
  }
}
puts "spares: [dict size $kept_off] leaf nets kept free of spare flops"
foreach inst $before {
  if {[dict exists $given_up [$inst getName]]} {
    continue
  }
  # Flops alone: a clock gate's clock pin sits on a trunk net.
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [dict exists $kept_off [[$clock getNet] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend registers([expr {$x / $bin}],[expr {$y / $bin}]) [list $x $y $inst]
}

set joins [open $out_dir/joins.txt w]
foreach flop $flops {
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance 1e12
  for {set ring 0} {$best eq "" || $ring * $bin < $best_distance + $bin} {incr ring} {
    for {set i [expr {$x / $bin - $ring}]} {$i <= $x / $bin + $ring} {incr i} {
      for {set j [expr {$y / $bin - $ring}]} {$j <= $y / $bin + $ring} {incr j} {
        if {max(abs($i - $x / $bin), abs($j - $y / $bin)) != $ring || ![info exists registers($i,$j)]} {
          continue
        }
        foreach entry $registers($i,$j) {
          lassign $entry register_x register_y register
          set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $register
          }
        }
      }
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  puts $joins "[$flop getName] [$leaf getName] [$best getName]"
}
close $joins
puts "spares: [llength $flops] spare flops on the leaf nets of their nearest registers"

# Spares are kept from any later repair.
foreach inst $spares {
  $inst setDoNotTouch 1
}

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

write_def $out_dir/placed.def
write_db  $out_dir/placed.odb
