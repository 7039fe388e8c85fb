# ============================================================================
# ring_route.tcl    Routing of the ECO nets with every 2.1 wire held
# ============================================================================

# As in the spare stage, the router runs on a scratch copy in which every net
# that keeps wires is a special net, whose shapes it must leave alone. The
# new nets and the nets left without wires are routed whole. A new pin on a
# 2.1 net, or a piece that a cut parted from its net, is routed as a scratch
# join to the pin of the net nearest to it, and ring_splice.py adds the
# join's wires to the net.

set out_dir $env(RING_LAYOUT_DIR)

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $out_dir/cut.def
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scratch joins
# ----------------------------------------------------------------------------

# Pins routed to one target share one join.
set join_of  {}
set listing  [open $out_dir/join_nets.txt w]
set targets  [open $out_dir/targets.txt]
while {[gets $targets line] >= 0} {
  lassign $line net_name start start_pin target target_pin
  set key "$target/$target_pin"
  if {![dict exists $join_of $key]} {
    set join [odb::dbNet_create $block "${net_name}_join_[dict size $join_of]"]
    $join setSigType SIGNAL
    set iterm [[$block findInst $target] findITerm $target_pin]
    $iterm disconnect
    $iterm connect $join
    dict set join_of $key $join
    puts $listing "[$join getName] $net_name $target $target_pin"
  }
  set iterm [[$block findInst $start] findITerm $start_pin]
  $iterm disconnect
  $iterm connect [dict get $join_of $key]
}
close $targets
close $listing
puts "ring_route: [dict size $join_of] scratch joins"

# ----------------------------------------------------------------------------
# Nets with wires held as special wires
# ----------------------------------------------------------------------------

set held   0
set shape  [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set walk  [odb::dbWireShapeItr]
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ring_route: $held nets held"

set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
    lappend routed [$net getName]
  }
}
puts "ring_route: [llength $routed] nets to route: [join $routed { }]"

# ----------------------------------------------------------------------------
# Routing on M2 to M5
# ----------------------------------------------------------------------------

set layers [split $env(RING_LAYERS) -]
set_routing_layers -signal $env(RING_LAYERS)
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose

set start [clock seconds]
detailed_route \
  -output_drc $out_dir/drc.rpt \
  -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer    [lindex $layers 1] \
  -skip_antennas \
  -verbose 1
puts "ring_route: detailed route took [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# New wires alone
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}
write_def $out_dir/routed_scratch.def
