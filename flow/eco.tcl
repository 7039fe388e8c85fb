# ============================================================================
# eco.tcl    Timing repair on the routed final layout
# ============================================================================

source flow/corners.tcl
set final_dir $env(FINAL_DIR)
set out_dir   $env(ECO_DIR)

read_corner_libraries
read_db $final_dir/pre_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

source $rules_dir/padding.tcl
source $rules_dir/clock_layers.tcl
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock [join [list [lindex $clock_trunk_layers 0] [lindex $clock_trunk_layers end]] -]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Timing of the final layout
# ----------------------------------------------------------------------------

read_spef -corner slow $final_dir/pre_eco.spef
read_spef -corner fast $final_dir/pre_eco.spef
report_corners before $out_dir

# ----------------------------------------------------------------------------
# Cells and connections before repair
# ----------------------------------------------------------------------------

remove_fillers

set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      lappend nets ""
    } else {
      lappend nets [$net getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

set trunk_nets [clock_trunk_nets]
source $env(TRUNK_LAYERS_HOOK)

set start [clock seconds]
global_route -start_incremental

set_opt_config -area_per_period $env(AREA_PER_PERIOD)
repair_timing -setup -setup_margin 0
swap_late_cells $env(SLVT_SWAP_MARGIN) $env(SLVT_SWAP_PATHS) $env(SLVT_SWAP_ROUNDS) $out_dir/late_paths.rpt
repair_timing -hold  -hold_margin  $env(ECO_HOLD_MARGIN)
# Hold buffers are sized for delay, not for their load, and one that drove
# six SRAM mask pins left a 458 ps slew at the slow corner (run 23). The
# design rules are repaired after them, and hold once more.
repair_design
repair_timing -hold  -hold_margin  $env(ECO_HOLD_MARGIN)
puts "eco: repair took [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# Every cell that repair left where it was is locked, so that only new and
# resized cells move and the other wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $before $name] master location orient
  if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Changed cells and the nets that lose their wires
# ----------------------------------------------------------------------------

set touched {}
set added   {}
set resized {}
set moved   {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      lappend nets ""
    } else {
      lappend nets [$net getName]
    }
  }
  if {![dict exists $before $name]} {
    lappend added "$name [[$inst getMaster] getName]"
    lappend touched {*}$nets
    continue
  }
  lassign [dict get $before $name] master location orient old_nets
  set new_master [[$inst getMaster] getName]
  if {$new_master ne $master} {
    lappend resized "$name $master $new_master"
    lappend touched {*}$nets {*}$old_nets
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved "$name $master"
    lappend touched {*}$nets {*}$old_nets
  } elseif {$nets ne $old_nets} {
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

set changes [open $out_dir/cells_changed.rpt w]
foreach {kind list} [list added $added resized $resized moved $moved removed $removed] {
  puts "eco: [llength $list] cells $kind"
  foreach line $list {
    puts $changes "$kind $line"
  }
}
close $changes

set destroyed 0
foreach name [lsort -unique $touched] {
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
puts "eco: wires of $destroyed nets destroyed"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# Repair may have added trunk nets.
set trunk_nets [clock_trunk_nets]
source $env(TRUNK_LAYERS_HOOK)

set start [clock seconds]
detailed_route \
  -output_drc $out_dir/drc.rpt \
  -bottom_routing_layer [lindex [split $env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer    [lindex [split $env(SIGNAL_LAYERS) -] 1] \
  -skip_antennas \
  -verbose 1
puts "eco: detailed route took [expr {[clock seconds] - $start}] s"
check_wiring

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

filler_placement $env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$design.spef
read_spef -corner slow $out_dir/$design.spef
read_spef -corner fast $out_dir/$design.spef
report_clock_skew -scenes slow -digits 1
report_clock_skew -scenes fast -digits 1
report_corners eco $out_dir
report_slvt_share

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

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
