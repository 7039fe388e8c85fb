# ============================================================================
# spare_route.tcl    Routing of the spare nets with every 2.0 wire held
# ============================================================================

# The router also moves wires of nets that it was not asked to route, so it
# runs on a scratch copy in which every routed net is a special net, whose
# shapes it must keep. Only the tie nets and, for each spare flop, a scratch
# net from its clock pin to the clock pin of the register beside it are
# routed. The wires are then spliced into the placed DEF.

set out_dir $env(SPARE_DIR)

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $out_dir/placed.def

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scratch clock joins
# ----------------------------------------------------------------------------

# The leaf net keeps its wires on the register's pin, and the join reaches
# the same pin at another access point. Spare flops beside one register
# share its join.
set joined {}
set joins [open $out_dir/joins.txt]
while {[gets $joins line] >= 0} {
  lassign [split $line] spare leaf register
  if {![dict exists $joined $register]} {
    set join [odb::dbNet_create $block ${spare}_join]
    [[$block findInst $register] findITerm CLK] connect $join
    dict set joined $register $join
  }
  [[$block findInst $spare] findITerm CLK] connect [dict get $joined $register]
}
close $joins

# ----------------------------------------------------------------------------
# Routed nets held as special wires
# ----------------------------------------------------------------------------

set held   0
set shapes 0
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
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "spare_route: $held nets held as $shapes special shapes"

# ----------------------------------------------------------------------------
# Routing of the new nets on the lower layers
# ----------------------------------------------------------------------------

set layers [split $env(SPARE_LAYERS) -]
set_routing_layers -signal $env(SPARE_LAYERS)
global_route -allow_congestion -congestion_report_file $out_dir/congestion.rpt -verbose

set start [clock seconds]
detailed_route \
  -output_drc $out_dir/drc.rpt \
  -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer    [lindex $layers 1] \
  -skip_antennas \
  -verbose 1
puts "spare_route: detailed route took [expr {[clock seconds] - $start}] s"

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
