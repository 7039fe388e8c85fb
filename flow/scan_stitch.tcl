# ============================================================================
# scan_stitch.tcl    Scan chains stitched by location
# ============================================================================

set scan_block  [ord::get_db_block]
set scan_dbu    [$scan_block getDbUnitsPerMicron]
set clk_chains  7
set ring_chain  7
set band_rows   8

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Walk back from a clock pin through buffers, inverters and clock gates to a
# clock port.
proc clock_source {net} {
  if {[dict exists $::clock_seen $net]} {
    return [dict get $::clock_seen $net]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set upstream [$input getNet]
          if {$upstream ne "NULL"} {
            set source [clock_source $upstream]
          }
        }
      }
    }
  }
  dict set ::clock_seen $net $source
  return $source
}

set clock_seen {}
set clk_flops  {}
set ring_flops {}
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list [expr {double($x) / $scan_dbu}] [expr {double($y) / $scan_dbu}] $inst]
  switch -- $source {
    clk      { lappend clk_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default  { error "scan_stitch: [$inst getName] is clocked from '$source'" }
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Flops are cut into bands by height, one band a chain, and each band into
# rows that run east and west in turn. An even row count brings every chain
# back to the west edge, where its scan ports are.
proc serpentine {flops} {
  set flops [lsort -real -index 1 $flops]
  set count [llength $flops]
  set per_row [expr {int(ceil(double($count) / $::band_rows))}]
  set order {}
  for {set row 0} {$row < $::band_rows} {incr row} {
    set slice [lrange $flops [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    if {$row % 2 == 0} {
      set slice [lsort -real -index 0 $slice]
    } else {
      set slice [lsort -real -decreasing -index 0 $slice]
    }
    lappend order {*}[lmap entry $slice {lindex $entry 2}]
  }
  return $order
}

proc split_bands {flops count} {
  set flops [lsort -real -index 1 $flops]
  set per_chain [expr {int(ceil(double([llength $flops]) / $count))}]
  set bands {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend bands [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  }
  return $bands
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach a scan output port.
proc end_clear_of_sync {order} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *first_stage* [[lindex $order $last] getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }
  return $order
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc stitch {chain order} {
  set in_port  [$::scan_block findBTerm "scan_in\[$chain\]"]
  set out_port [$::scan_block findBTerm "scan_out\[$chain\]"]

  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $::scan_block "scan_in_$chain"]
    $in_port connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The tie that held the output low in the RTL goes.
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    foreach iterm [$old_net getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set tie_output [$tie findITerm [expr {[$tie findITerm H] ne "NULL" ? "H" : "L"}]]
      if {[string match TIE* [[$tie getMaster] getName]] && [$tie_output getNet] eq "NULL"} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous
  puts "scan_stitch: chain $chain holds [llength $order] flops"
}

set chain 0
foreach band [split_bands $clk_flops $clk_chains] {
  stitch $chain [end_clear_of_sync [serpentine $band]]
  incr chain
}
stitch $ring_chain [end_clear_of_sync [serpentine $ring_flops]]
