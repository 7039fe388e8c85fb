# ============================================================================
# check_skew.tcl    Main-clock arrival spread at the slow corner
# ============================================================================

set layout    $env(SKEW_DEF)
set routed    $env(SKEW_ROUTED)
set selftest  $env(SKEW_SELFTEST)
set clock     clk
set skew_max  60.0

if {![file exists $layout]} {
  puts "check_skew: FAIL, no clock-tree layout at $layout"
  exit 1
}

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $env(SLOW_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $layout
read_sdc $env(FUNC_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[get_clocks -quiet $clock] eq ""} {
  puts "check_skew: FAIL, the constraints define no clock $clock"
  exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The extracted wires reach the timer through a SPEF file.
if {$routed && !$selftest} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $env(SKEW_SPEF)
  read_spef  $env(SKEW_SPEF)
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Arrival at every sink
# ----------------------------------------------------------------------------

# The timer counts the SRAMs among the registers, so they are taken out of
# the register list and counted once, as macros.
proc clock_sinks {clock} {
  set registers [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"]
  set macros    [get_pins -of_objects [get_cells -filter "ref_name=~fake*"] -filter "is_clock==1"]
  set macro_names [lmap pin $macros {get_full_name $pin}]
  set registers [lmap pin $registers {
    if {[get_full_name $pin] in $macro_names} continue
    set pin
  }]
  list $registers $macros
}

# Latest arrival, earliest arrival and spread over every sink. With the
# derates in force the earliest arrival takes the early derate and the latest
# the late one, as a setup check between two registers sees them.
proc measure {clock} {
  lassign [clock_sinks $clock] registers macros
  set result [dict create count 0 missing 0 macros [llength $macros] total 0.0 \
    earliest 1e30 latest -1e30 early_low 1e30 macro_low 1e30 macro_high -1e30 earliest_pin "" latest_pin ""]
  foreach pin [concat $registers $macros] {
    set name    [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    set early   [get_property $pin arrival_min_rise]
    if {$arrival eq "" || abs($arrival) > 1e20 || $early eq "" || abs($early) > 1e20} {
      dict incr result missing
      continue
    }
    if {$arrival < [dict get $result earliest]} {
      dict set result earliest $arrival
      dict set result earliest_pin $name
    }
    if {$arrival > [dict get $result latest]} {
      dict set result latest $arrival
      dict set result latest_pin $name
      dict set result latest_object $pin
    }
    dict set result early_low [expr {min([dict get $result early_low], $early)}]
    if {$pin in $macros} {
      dict set result macro_low  [expr {min([dict get $result macro_low], $arrival)}]
      dict set result macro_high [expr {max([dict get $result macro_high], $arrival)}]
    }
    dict set result total [expr {[dict get $result total] + $arrival}]
    dict incr result count
  }
  dict set result skew [expr {[dict get $result latest] - [dict get $result earliest]}]
  dict set result derated_skew [expr {[dict get $result latest] - [dict get $result early_low]}]
  return $result
}

# The derates are timing margin, so the limit applies to the plain spread.
proc judge {derated plain clock skew_max} {
  puts [format "check_skew: with the derates, spread %.1f ps (latest late %.1f ps, earliest early %.1f ps)" \
    [dict get $derated derated_skew] [dict get $derated latest] [dict get $derated early_low]]
  dict with plain {
    puts [format "check_skew: %d sinks of %s, %d of them SRAM clock pins, %d without arrival" \
      $count $clock $macros $missing]
    puts [format "check_skew: insertion delay min %.1f ps, mean %.1f ps, max %.1f ps" \
      $earliest [expr {$total / max($count, 1)}] $latest]
    if {$macros > 0} {
      puts [format "check_skew: SRAM clock pins from %.1f to %.1f ps" $macro_low $macro_high]
    }
    puts "check_skew: earliest $earliest_pin"
    puts "check_skew: latest   $latest_pin"
    set ok [expr {$count > 0 && $missing == 0 && $macros > 0 && $skew <= $skew_max}]
    puts [format "check_skew: %s, spread without the derates %.1f ps (at most %.0f ps)" \
      [expr {$ok ? "PASS" : "FAIL"}] $skew $skew_max]
  }
  return $ok
}

proc measure_both {clock} {
  set derated [measure $clock]
  unset_timing_derate
  set plain [measure $clock]
  list $derated $plain
}

lassign [measure_both $clock] derated clean
set ok [judge $derated $clean $clock $skew_max]
if {!$selftest} {
  exit [expr {$ok ? 0 : 1}]
}

# ----------------------------------------------------------------------------
# Damaged copy
# ----------------------------------------------------------------------------

# Eight buffers go in front of the latest clock pin, which must
# raise the skew by their delay and fail the check.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set sink   [dict get $clean latest_object]
set iterm  [sta::sta_to_db_pin $sink]
set inst   [$iterm getInst]
lassign [$inst getLocation] x y
set net    [$iterm getNet]
$iterm disconnect
for {set index 0} {$index < 8} {incr index} {
  set buffer [odb::dbInst_create $block $master skew_damage_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block skew_damage_net_$index]
  [$buffer findITerm Y] connect $net
}
$iterm connect $net
puts "check_skew: damaged copy, eight buffers before [get_full_name $sink]"

estimate_parasitics -placement
set damaged [measure $clock]
set ok      [judge $damaged $damaged $clock $skew_max]
set rise    [expr {[dict get $damaged skew] - [dict get $clean skew]}]
puts [format "check_skew: the damage raised the skew by %.1f ps" $rise]
if {$ok || $rise <= 0} {
  puts "check_skew: self-test FAIL"
  exit 1
}
puts "check_skew: self-test PASS, the damaged copy failed"
exit 0
