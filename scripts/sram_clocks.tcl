# ============================================================================
# sram_clocks.tcl    SRAM clock pins, their gates and buffers, one corner
# ============================================================================

set corner       $env(SRAM_CLOCKS_CORNER)
set signoff_out  $env(SRAM_CLOCKS_SIGNOFF)
set report_file  $env(SRAM_CLOCKS_REPORT)

proc fail {message} {
  puts "sram_clocks: FAIL, $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics of the sign-off run
# ----------------------------------------------------------------------------

set corner_libs [dict create SS $env(SLOW_LIBS) FF $env(FAST_LIBS)]
if {![dict exists $corner_libs $corner]} {
  fail "no libraries for corner $corner"
}
set layout [file join $signoff_out layout final.def]
set spef   [file join $signoff_out parasitics $corner.spef]
foreach file [list $layout $spef $env(FUNC_SDC)] {
  if {![file readable $file]} {
    fail "$corner: cannot read $file"
  }
}

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
suppress_message STA 1212
foreach lib [concat [dict get $corner_libs $corner] $env(MACRO_LIBS)] {
  set copy [file join $signoff_out liberty [string trimleft $lib /]]
  if {[file exists $copy]} {
    set lib $copy
  }
  read_liberty $lib
}
read_def $layout
read_spef $spef
set ::clock_tree_built 1
read_sdc $env(FUNC_SDC)
set_propagated_clock [get_clocks clk]
set_cmd_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Each SRAM clock pin, back through its buffer to a port gate
# ----------------------------------------------------------------------------

# Late arrival and rise slew at a pin
proc pin_figures {pin} {
  set arrival [get_property $pin arrival_max_rise]
  set slew    [get_property $pin slew_max_rise]
  if {$arrival eq "" || $slew eq "" || abs($arrival) > 1e20} {
    fail "no arrival or slew at [get_full_name $pin]"
  }
  list $arrival $slew
}

proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return $driver
  }
  fail "no driver on the net of [get_full_name $pin]"
}

set channel [open $report_file w]
puts $channel "corner $corner"
puts $channel "layout $layout"
puts $channel "parasitics $spef"
puts $channel [format "%-60s %-5s %8s %8s  %8s %8s  %8s %8s %8s" \
  instance pin pin_at pin_slew buf_at buf_slew gate_out gate_at gate_slew]

set pins  0
set gated 0
set worst_pin_slew 0.0
foreach inst [get_cells -filter "ref_name=~fake*"] {
  foreach pin [get_pins -of_objects $inst -filter "is_clock==1"] {
    lassign [pin_figures $pin] pin_arrival pin_slew
    set buffer_out [driver_of $pin]
    set buffer     [get_cells -of_objects $buffer_out]
    set buffer_in  [get_pins -of_objects $buffer -filter "direction==input"]
    lassign [pin_figures $buffer_in] buffer_arrival buffer_slew
    set gate_text [format "%8s %8s %8s" - - -]
    set source_pin [driver_of $buffer_in]
    set source [get_cells -of_objects $source_pin]
    if {[string match ICG* [get_property $source ref_name]]} {
      incr gated
      lassign [pin_figures [get_pins -of_objects $source -filter "lib_pin_name==CLK"]] gate_arrival gate_slew
      set gate_text [format "%8.1f %8.1f %8.1f" [get_property $source_pin arrival_max_rise] $gate_arrival $gate_slew]
    }
    set worst_pin_slew [expr {max($worst_pin_slew, $pin_slew)}]
    puts $channel [format "%-60s %-5s %8.1f %8.1f  %8.1f %8.1f  %s" \
      [get_full_name $inst] [get_property $pin lib_pin_name] $pin_arrival $pin_slew \
      $buffer_arrival $buffer_slew $gate_text]
    incr pins
  }
}
puts $channel [format "sram clock pins %d, behind port gates %d, worst pin slew %.1f ps" $pins $gated $worst_pin_slew]
close $channel
puts [format "sram_clocks: %s, %d SRAM clock pins, %d behind port gates, worst pin slew %.1f ps" $corner $pins $gated $worst_pin_slew]
if {$pins == 0} {
  exit 1
}
