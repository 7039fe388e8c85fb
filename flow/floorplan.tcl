# ============================================================================
# floorplan.tcl    Outline, macros, pins, regions, rules and power grid
# ============================================================================

source flow/common.tcl
set out_dir $env(FLOORPLAN_DIR)

read_libraries
read_verilog $env(SYNTH_DIR)/$design.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# ----------------------------------------------------------------------------
# Outline from the netlist's area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach library [[$block getDataBase] getLibs] {
  set found [$library findSite $env(SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width  [um [$site getWidth]]
set row_height  [um [$site getHeight]]

# The core is the aspect's rectangle of the synthesized cells and macros at
# the utilization, in whole rows, with the width in whole sites.
set core_area   [expr {($cell_area + $macro_area) / $env(CORE_UTIL)}]
set core_height [expr {round(sqrt($core_area * $env(CORE_ASPECT)) / $row_height) * $row_height}]
set core_width  [expr {round($core_height / $env(CORE_ASPECT) / $site_width) * $site_width}]
set margin      $env(CORE_MARGIN)
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.3f" \
  $cell_area $macro_area $core_width $core_height $utilization]

if {abs($utilization - $env(CORE_UTIL)) > $env(CORE_UTIL_TOLERANCE)} {
  puts [format "floorplan: utilization %.3f lies outside %.2f +- %.2f" \
    $utilization $env(CORE_UTIL) $env(CORE_UTIL_TOLERANCE)]
  exit 1
}

initialize_floorplan \
  -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $env(SITE)
source $platform_dir/openRoad/make_tracks.tcl

set core_llx $margin
set core_lly $margin
set core_urx [expr {$margin + $core_width}]
set core_ury [expr {$margin + $core_height}]

# ----------------------------------------------------------------------------
# Pin-escape channels
# ----------------------------------------------------------------------------

# SRAM pins sit on M4 along one side edge. Each pin rises to M5 in the channel
# beside that edge, a via on every second M4 track of one M5 column, and the
# wires then leave north in the channel or over the macro on M5 and above.
set tech         [[$block getDataBase] getTech]
set m4_pitch     [um [[$tech findLayer M4] getPitch]]
set m5_pitch     [um [[$tech findLayer M5] getPitch]]
set channel_min  $env(CHANNEL_MIN)

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr count
    }
  }
  return $count
}

proc escape_width {master} {
  set pins    [signal_pins $master]
  set height  [um [$master getHeight]]
  set columns [expr {ceil($pins * 2.0 * $::m4_pitch / $height)}]
  expr {$columns * $::m5_pitch / $::env(CHANNEL_TRACK_USE)}
}

proc channel_width {masters} {
  set width 0.0
  foreach master $masters {
    set width [expr {$width + [escape_width $master]}]
  }
  set width [expr {max($width, $::channel_min)}]
  expr {ceil($width / $::site_width) * $::site_width}
}

# ----------------------------------------------------------------------------
# Neighbor-line SRAMs on the east edge
# ----------------------------------------------------------------------------

set line_macros  [macros_of fakeram_256x128]
set line_master  [[lindex $line_macros 0] getMaster]
set line_width   [um [$line_master getWidth]]
set line_height  [um [$line_master getHeight]]
set line_channel [channel_width [list $line_master]]
set line_gap     [expr {4 * $row_height}]
set per_column   [expr {max(1, int(($core_height + $line_gap) / ($line_height + $line_gap)))}]

# Columns fill from the east edge, pins facing west into their channel.
set column 0
set row    0
foreach inst $line_macros {
  set x [expr {$core_urx - $line_width - $column * ($line_width + $line_channel)}]
  set y [expr {$core_lly + $row * ($line_height + $line_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  incr row
  if {$row == $per_column} {
    set row 0
    incr column
  }
}
set line_columns [expr {$column + ($row > 0)}]
set lanes_urx    [expr {$core_urx - $line_columns * ($line_width + $line_channel)}]

# ----------------------------------------------------------------------------
# Lane SRAMs on the south edge
# ----------------------------------------------------------------------------

# A lane's SRAMs share the longest instance prefix with its multiplier table.
proc common_prefix {a b} {
  set length 0
  while {$length < [string length $a] && [string index $a $length] eq [string index $b $length]} {
    incr length
  }
  string range $a 0 [expr {$length - 1}]
}

set table_macros [macros_of fakeram_256x64]
set file_macros  [macros_of fakeregfile_64x64]
if {[llength $table_macros] != $env(LANES) || [llength $file_macros] != 3 * $env(LANES)} {
  error "floorplan: expected $env(LANES) lanes of SRAMs, found [llength $table_macros] tables and [llength $file_macros] register files"
}

set lane_prefixes {}
foreach table $table_macros {
  set ranked [lsort -decreasing -integer -index 0 [lmap file $file_macros {
    list [string length [common_prefix [$table getName] [$file getName]]] $file
  }]]
  set files  [lmap entry [lrange $ranked 0 2] {lindex $entry 1}]
  set prefix [common_prefix [$table getName] [[lindex $files 0] getName]]
  set prefix [string range $prefix 0 [string last . $prefix]]
  lappend lane_prefixes $prefix
  dict set lane_macros $prefix [concat [lsort $files] [list $table]]
}

# Within a lane the SRAMs stand in two facing pairs, so every pin edge faces a
# channel inside the lane and the pairs stand back to back:
#   file FN | channel | file N  file FN | channel | table N
set file_master   [[lindex $file_macros 0] getMaster]
set table_master  [[lindex $table_macros 0] getMaster]
set file_width    [um [$file_master getWidth]]
set table_width   [um [$table_master getWidth]]
set first_channel [channel_width [list $file_master $file_master]]
set second_channel [channel_width [list $file_master $table_master]]
set lane_needed   [expr {3 * $file_width + $table_width + $first_channel + $second_channel}]
set lane_pitch    [expr {floor(($lanes_urx - $core_llx) / $env(LANES) / $site_width) * $site_width}]
if {$lane_pitch < $lane_needed} {
  error [format "floorplan: lanes need %.2f um each, the core leaves %.2f" $lane_needed $lane_pitch]
}

# The spare width widens both channels, which then also hold the SRAM output
# registers and the hold buffers of the SRAM inputs next to the pins.
set lane_spare     [expr {floor(($lane_pitch - $lane_needed) / 2 / $site_width) * $site_width}]
set first_channel  [expr {$first_channel + $lane_spare}]
set second_channel [expr {$second_channel + $lane_spare}]
set lane_spare     [expr {($lane_pitch - $lane_needed - 2 * $lane_spare) / 2}]
set lane_index 0
foreach prefix $lane_prefixes {
  lassign [dict get $lane_macros $prefix] file0 file1 file2 table
  set x [expr {$core_llx + $lane_index * $lane_pitch + $lane_spare}]
  place_macro -macro_name [$file0 getName] -location [list $x $core_lly] -orientation MY
  set x [expr {$x + $file_width + $first_channel}]
  place_macro -macro_name [$file1 getName] -location [list $x $core_lly] -orientation R0
  set x [expr {$x + $file_width}]
  place_macro -macro_name [$file2 getName] -location [list $x $core_lly] -orientation MY
  set x [expr {$x + $file_width + $second_channel}]
  place_macro -macro_name [$table getName] -location [list $x $core_lly] -orientation R0
  dict set lane_x $prefix [expr {$core_llx + $lane_index * $lane_pitch}]
  incr lane_index
}

foreach inst [concat $line_macros $table_macros $file_macros] {
  $inst setPlacementStatus FIRM
}

puts [format "floorplan: lane pitch %.2f um, channels %.2f and %.2f um, line channel %.2f um, %d line columns" \
  $lane_pitch $first_channel $second_channel $line_channel $line_columns]

# ----------------------------------------------------------------------------
# Lane regions
# ----------------------------------------------------------------------------

# Each lane's logic is guided into its column above its SRAMs. Cells outside
# a group may not enter a region, so each region is only as tall as its
# members need at the placement density, and placement drops the regions
# once the lanes have settled.
set lane_index 0
foreach prefix $lane_prefixes {
  set members {}
  set member_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [string first $prefix [$inst getName]] == 0} {
      lappend members $inst
      set member_area [expr {$member_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set sram_area [expr {3 * $file_width * [um [$file_master getHeight]] + $table_width * [um [$table_master getHeight]]}]
  set height [expr {($sram_area + $member_area / $env(PLACE_DENSITY)) / $lane_pitch}]
  set height [expr {min($core_height, max($height, [um [$table_master getHeight]] + 4 * $row_height))}]
  set llx [dict get $lane_x $prefix]
  set region [odb::dbRegion_create $block lane$lane_index]
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($core_lly * $dbu)}] \
    [expr {round(($llx + $lane_pitch) * $dbu)}] [expr {round(($core_lly + $height) * $dbu)}]
  set group [odb::dbGroup_create $region lane$lane_index]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "floorplan: region lane%d holds %d cells of %s, %.1f um tall" $lane_index [llength $members] $prefix $height]
  incr lane_index
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc ports_matching {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  lsort -dictionary $found
}

# North edge, west to east: rows in, reconstructed rows, read port, levels.
set north_groups [list \
  [concat [ports_matching in_valid] [ports_matching in_ready] [ports_matching in_data*]] \
  [concat [ports_matching rec_valid] [ports_matching rec_ready] [ports_matching rec_data*]] \
  [concat [ports_matching nbr_req_*] [ports_matching nbr_rsp_*]] \
  [concat [ports_matching lvl_valid] [ports_matching lvl_ready] [ports_matching lvl_data*]]]
set north_pins 0
foreach group $north_groups {
  incr north_pins [llength $group]
}

set north_layer  $env(PIN_LAYER_NORTH)
set north_pitch  [um [[$tech findLayer $north_layer] getPitch]]
set north_step   [expr {floor(($core_width - 4.0) / $north_pins / $north_pitch) * $north_pitch}]
set north_y      [expr {$core_ury + $margin}]
set x            [expr {$core_llx + 2.0}]
foreach group $north_groups {
  foreach name $group {
    place_pin -pin_name $name -layer $north_layer -location [list $x $north_y] -force_to_die_boundary
    set x [expr {$x + $north_step}]
  }
}

# West edge, south to north: clocks and resets, register ring, scan.
set west_pins [concat clk rst_n ring_clk ring_rst_n \
  [ports_matching ring_in_*] [ports_matching ring_out_*] scan_en \
  [ports_matching scan_in*] [ports_matching scan_out*]]
set west_layer $env(PIN_LAYER_WEST)
set west_step  [expr {floor(($core_height / 2.0) / [llength $west_pins] / 0.048) * 0.048}]
set y          [expr {$core_lly + $core_height / 4.0}]
foreach name $west_pins {
  place_pin -pin_name $name -layer $west_layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $west_step}]
}

# ----------------------------------------------------------------------------
# Technology rules
# ----------------------------------------------------------------------------

source $rules_dir/padding.tcl
source $rules_dir/clock_layers.tcl
source $rules_dir/reserved_tracks.tcl
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock [join [list [lindex $clock_trunk_layers 0] [lindex $clock_trunk_layers end]] -]


# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

tapcell \
  -distance $env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x   1.0 \
  -halo_width_y   1.0

source flow/pdn.tcl

# Every fourth track of the reserved layers is blocked from edge to edge of
# the die, after the grid, whose straps are placed clear of these tracks.
set die      [$block getDieArea]
set die_llx  [$die xMin]
set die_lly  [$die yMin]
set die_urx  [$die xMax]
set die_ury  [$die yMax]
set reserved_count 0
foreach entry $reserved_tracks {
  lassign $entry layer_name direction pitch offset width
  set layer [$tech findLayer $layer_name]
  set pitch_dbu  [expr {round($pitch * $dbu)}]
  set offset_dbu [expr {round($offset * $dbu)}]
  set half       [expr {round($width * $dbu / 2)}]
  if {$direction eq "HORIZONTAL"} {
    set low  $die_lly
    set high $die_ury
  } else {
    set low  $die_llx
    set high $die_urx
  }
  set first [expr {int(ceil(double($low - $offset_dbu) / $pitch_dbu))}]
  set last  [expr {int(floor(double($high - $offset_dbu) / $pitch_dbu))}]
  for {set track $first} {$track <= $last} {incr track} {
    if {$track % $reserved_every != 0} {
      continue
    }
    set center [expr {$offset_dbu + $track * $pitch_dbu}]
    if {$direction eq "HORIZONTAL"} {
      odb::dbObstruction_create $block $layer $die_llx [expr {max($die_lly, $center - $half)}] \
        $die_urx [expr {min($die_ury, $center + $half)}]
    } else {
      odb::dbObstruction_create $block $layer [expr {max($die_llx, $center - $half)}] $die_lly \
        [expr {min($die_urx, $center + $half)}] $die_ury
    }
    incr reserved_count
  }
}
puts "floorplan: $reserved_count reserved tracks blocked"

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def
