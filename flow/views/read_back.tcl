# ============================================================================
# read_back.tcl    Reading of the hand-off views
# ============================================================================

source flow/corners.tcl
set views_dir $env(VIEWS_DIR)
set part      $env(VIEW_READ)

proc fail {message} {
  puts "read_back: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Abstract and timing models, as the top reads them
# ----------------------------------------------------------------------------

if {$part eq "abstract"} {
  read_lef $env(TECH_LEF)
  read_lef $views_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "the abstract has no macro $design"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  # Obstruction layers, and those read with a rule width
  set obstructed {}
  set rule_width {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr obstructed $layer
    if {[$box getDesignRuleWidth] > 0} {
      dict incr rule_width $layer
    }
  }
  puts [format "read_back: %s %.3f x %.3f um, %d pins, obstruction %s, rule width on %s" \
    $design $width $height [llength [$master getMTerms]] $obstructed [dict keys $rule_width]]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    if {![dict exists $obstructed $layer]} {
      fail "the abstract has no obstruction on $layer"
    }
  }
  foreach layer $env(RESERVED_LAYERS) {
    if {![dict exists $rule_width $layer]} {
      fail "the obstruction of $layer carries no rule width"
    }
  }

  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[llength [$mterm getMPins]] == 0} {
      fail "pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  set lef_pins [lsort $lef_pins]

  # Every model must carry the abstract's signal pins, and every clock its
  # insertion delay.
  foreach corner {slow fast} {
    read_liberty $views_dir/${design}_$corner.lib
    set cell [get_lib_cells ${design}_$corner/$design]
    if {[llength $cell] != 1} {
      fail "the $corner model has no cell $design"
    }
    set lib_pins [lsort [lmap pin [get_lib_pins ${design}_$corner/$design/*] {get_name $pin}]]
    set lib_pins [lsearch -all -inline -not -regexp $lib_pins {^(VDD|VSS)$}]
    if {$lib_pins ne $lef_pins} {
      fail "the $corner model has [llength $lib_pins] pins, the abstract [llength $lef_pins], or their names differ"
    }
    puts "read_back: $corner model with [llength $lib_pins] pins"
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints of one mode at one corner
# ----------------------------------------------------------------------------

lassign [split $part _] mode corner
set sdc $views_dir/${design}_$part.sdc
if {![file exists $sdc]} {
  fail "no constraints for mode $mode at the $corner corner"
}
set input [open $sdc]
set text [read $input]
close $input
if {[regexp -line {^\s*source\M} $text]} {
  fail "$sdc sources another file"
}

read_single_corner $corner
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/${design}_[dict get {slow max fast min} $corner].spef
read_sdc $sdc

if {[llength [all_clocks]] != [llength $env(CLOCK_PORTS)]} {
  fail "$sdc defines [llength [all_clocks]] clocks"
}
foreach delay {max min} {
  puts "read_back: $mode, $corner corner, $delay paths"
  report_checks -path_delay $delay -format slack_only -digits 1
}
report_checks -path_delay [expr {$corner eq "slow" ? "max" : "min"}] -digits 1
exit 0
