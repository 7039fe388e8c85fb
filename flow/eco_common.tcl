# ============================================================================
# eco_common.tcl    Cell records and routing of the release 1.2 ECO
# ============================================================================

# Constraints, technology rules and layers of the routed layout
proc read_layout_rules {} {
  global rules_dir padded_masters clock_trunk_layers
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  source $rules_dir/padding.tcl
  source $rules_dir/clock_layers.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) \
    -clock [join [list [lindex $clock_trunk_layers 0] [lindex $clock_trunk_layers end]] -]
}

# Signal net of each pin of a cell, empty where there is none
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      lappend nets ""
    } else {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Master, place, orientation and nets of every cell
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [pin_nets $inst]]
  }
  return $states
}

# Cells of a record that stand as they were: same master, place and
# orientation
proc same_cell {inst states} {
  set name [$inst getName]
  if {![dict exists $states $name]} {
    return 0
  }
  lassign [dict get $states $name] master location orient
  return [expr {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location
                && [$inst getOrient] eq $orient}]
}

# Cells of a record that stand where they stood, whatever their master now,
# are locked.
proc lock_cells {states} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $states $name]
        && [$inst getLocation] eq [lindex [dict get $states $name] 1]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc release_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Cells added, removed, resized, moved and rewired against a record, written
# to a report. Returns the nets whose pins changed and the count of moved
# cells.
proc record_changes {before report stage} {
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set touched {}
  set added   {}
  set resized {}
  set moved   {}
  set rewired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set nets [pin_nets $inst]
    if {![dict exists $before $name]} {
      lassign [$inst getLocation] x y
      lappend added [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] \
                       [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      lappend touched {*}$nets
      continue
    }
    lassign [dict get $before $name] master location orient old_nets
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized "$name $master [[$inst getMaster] getName]"
      lappend touched {*}$nets {*}$old_nets
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved "$name $master"
      lappend touched {*}$nets {*}$old_nets
    }
    if {$nets ne $old_nets} {
      lappend rewired $name
      foreach old $old_nets new $nets {
        if {$old ne $new} {
          lappend touched $old $new
        }
      }
    }
    dict unset before $name
  }
  set removed {}
  dict for {name state} $before {
    lappend removed "$name [lindex $state 0]"
    lappend touched {*}[lindex $state 3]
  }

  set changes [open $report w]
  foreach {kind list} [list added $added removed $removed resized $resized moved $moved rewired $rewired] {
    puts "$stage: [llength $list] cells $kind"
    foreach line $list {
      puts $changes "$kind $line"
    }
  }
  close $changes
  return [list [lsort -unique $touched] [llength $moved]]
}

proc destroy_wires {nets stage} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $nets {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
  puts "$stage: wires of $destroyed nets destroyed"
}

# Global route of the changed nets, then the detailed route
proc route_changes {out_dir stage} {
  global clock_trunk_layers trunk_nets
  global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

  set trunk_nets [clock_trunk_nets]
  source $::env(TRUNK_LAYERS_HOOK)

  set start [clock seconds]
  detailed_route \
    -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer    [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
    -skip_antennas \
    -verbose 1
  puts "$stage: detailed route took [expr {[clock seconds] - $start}] s"
  check_wiring
}

# Fill, supplies, extraction and timing
proc extract_layout {out_dir} {
  global design platform_dir
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$design.spef
  read_spef -corner slow $out_dir/$design.spef
  read_spef -corner fast $out_dir/$design.spef
}

# Timing reports and the stage's views
proc write_layout {out_dir stage} {
  global design
  report_clock_skew -scenes slow -digits 1
  report_clock_skew -scenes fast -digits 1
  report_corners $stage $out_dir
  report_slvt_share

  write_def $out_dir/$design.def
  set physical_cells {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
        lappend physical_cells [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_cells $out_dir/$design.v
  write_sdc     $out_dir/$design.sdc
  # The database goes last, since make takes it as the mark of a whole run.
  write_db      $out_dir/$design.odb
}
