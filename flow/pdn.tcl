# ============================================================================
# pdn.tcl    Power grid, M1 and M2 rails to the M8 and M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------------------

# Sign-off adds 4.0, 2.5 and 2.0 mW to the Liberty power of each 256x128,
# 256x64 and 64x64, which comes to about 7.9, 5.5 and 7.9 mW. Of the 219 mW
# (313 mA a rail at 0.7 V), 140 mW is in the 19 SRAMs. The densest load is
# the 64x64, 11.3 mA over 8.36 by 28 um, against 14 mV (2%) a rail. With the
# M9 straps as the sources, one net of a 64x64 drops as follows.
#
#   step                  element                             count   drop
#   M9 to the SRAM        M8 0.16 um, 2.5 ohm/um, 8.6 um span  27      1.1 mV
#   M8 to M5 stack        V7, V6, V5 at 1 cut, 28.2 ohm        110     2.9 mV
#   M5 to M4 supply bar   V4 at 2 cuts, 5.9 ohm                76      0.9 mV
#   logic of the rows     about 80 mW over the core                    2.0 mV
#   total                                                              6.9 mV

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------

# M5 and M8 straps cross where their via stacks leave pads on M6 and M7. The
# straps are centred midway between two reserved tracks, and each stack has
# one cut, so its pads are 54 nm across and keep the 72 nm that a wide shape
# needs to a wire on a reserved track. Two cuts would span 132 nm and come
# within 46 nm. Every pitch is a whole number of periods of the reserved
# tracks, and the widths are entries of the layers' width tables.
set m5_width        0.120
set m8_width        0.160
set reserved_period [expr {$reserved_every * [lindex [lsearch -index 0 -inline $reserved_tracks M7] 2]}]
set m7_offset       [lindex [lsearch -index 0 -inline $reserved_tracks M7] 3]
set m6_offset       [lindex [lsearch -index 0 -inline $reserved_tracks M6] 3]

# The grid's offsets place strap centre lines.
proc strap_offset {origin track_offset} {
  set period $::reserved_period
  set centre [expr {$track_offset + $period / 2.0 - $origin}]
  expr {$centre - floor($centre / $period) * $period}
}

set m5_pitch    [expr {20 * $reserved_period}]
set m8_pitch    [expr {4 * $reserved_period}]
set m5_offset   [strap_offset $core_llx $m7_offset]
set m8_offset   [strap_offset $core_lly $m6_offset]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins, where the top's grid lands. A
# pair every 10.24 um keeps every SRAM within 4.3 um of both nets on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.520 -pitch 10.240 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack crosses M6 and M7, whose cuts need the wider pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 1 -max_columns 1
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Each SRAM gets its own M5 straps, which take its M4 supply bars and rise to
# every core M8 strap that crosses it. An instance grid counts its offset from
# the instance, so each SRAM has a grid of its own to keep the straps midway
# between reserved M7 tracks. The straps stay 0.3 um inside both side edges,
# clear of the M5 column where the pins escape into the channel.
set sram_m5_pitch [expr {8 * $reserved_period}]
set sram_clear    [expr {0.3 + $m5_width / 2}]
set sram_index    0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inst_llx [expr {[[$inst getBBox] xMin] / double($dbu)}]
  set inst_urx [expr {[[$inst getBBox] xMax] / double($dbu)}]
  set offset   [strap_offset $inst_llx $m7_offset]
  while {$offset < $sram_clear} {
    set offset [expr {$offset + $reserved_period}]
  }
  set straps [expr {int(($inst_urx - $inst_llx - $sram_clear - $offset) / ($sram_m5_pitch / 2)) + 1}]

  # Names carry escaped brackets, which the grid reads as patterns.
  regsub -all {[][\\]} [$inst getName] . inst_pattern
  set grid_name sram$sram_index
  define_pdn_grid -name $grid_name -voltage_domains CORE -macro -instances "^$inst_pattern\$" -halo 0
  add_pdn_stripe -grid $grid_name -layer M5 -width $m5_width -spacing [expr {$sram_m5_pitch / 2 - $m5_width}] \
    -pitch $sram_m5_pitch -offset $offset -number_of_straps $straps
  add_pdn_connect -grid $grid_name -layers {M4 M5}
  add_pdn_connect -grid $grid_name -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 1 -max_columns 1
  incr sram_index
}

pdngen

# ----------------------------------------------------------------------------
# Channel straps off the reserved tracks
# ----------------------------------------------------------------------------

# The grid adds straps of its own in channels between macros that its pitch
# misses, centred in the channel, where the pads of their M5 to M8 stacks can
# land on a reserved M7 track. Each such strap moves, with its vias and fill,
# to the nearest position midway between two reserved tracks.
set period_dbu   [expr {round($reserved_period * $dbu)}]
set legal_dbu    [expr {round(($m7_offset + $reserved_period / 2.0) * $dbu) % $period_dbu}]
set moved_straps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set shifts {}
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set off    [expr {($centre - $legal_dbu) % $period_dbu}]
      if {$off == 0 || [$box getDY] < [$box getDX]} {
        continue
      }
      set shift [expr {$off <= $period_dbu / 2 ? -$off : $period_dbu - $off}]
      lappend shifts [list $centre [$box yMin] [$box yMax] $shift]
    }
    foreach entry $shifts {
      lassign $entry centre low high shift
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
        } else {
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {$x != $centre || $y < $low || $y > $high} {
          continue
        }
        set shape [$box getWireShapeType]
        if {[$box getTechVia] ne "NULL"} {
          odb::dbSBox_create $swire [$box getTechVia] [expr {$x + $shift}] $y $shape
        } elseif {[$box getBlockVia] ne "NULL"} {
          odb::dbSBox_create $swire [$box getBlockVia] [expr {$x + $shift}] $y $shape
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
            [expr {[$box xMax] + $shift}] [$box yMax] $shape
        }
        odb::dbSBox_destroy $box
      }
      incr moved_straps
    }
  }
}
puts "pdn: $moved_straps channel straps moved off the reserved tracks"

# ----------------------------------------------------------------------------
# Supply stacks beside the reserved tracks
# ----------------------------------------------------------------------------

# A pad wider than the track width needs 72 nm to a wire on a reserved track.
# The single-cut stacks on the strap centre lines keep 85 nm, but where a
# strap ends at an SRAM, the grid sets its stack off the centre line, and such
# a stack is removed whole.
set pad_layers {}
foreach entry $reserved_tracks {
  lassign $entry layer_name direction track_pitch track_offset track_width
  set narrow [expr {round($track_width * $dbu)}]
  dict set pad_layers $layer_name [list $direction [expr {round($track_offset * $dbu)}] \
    [expr {round($reserved_every * $track_pitch * $dbu)}] [expr {$narrow / 2}] $narrow]
}
set pad_spacing [expr {round(0.072 * $dbu)}]

proc too_close {layer_name x1 y1 x2 y2} {
  lassign [dict get $::pad_layers $layer_name] direction offset period half narrow
  if {$direction eq "HORIZONTAL"} {
    set low  $y1
    set high $y2
  } else {
    set low  $x1
    set high $x2
  }
  set need  [expr {min($x2 - $x1, $y2 - $y1) > $narrow ? $::pad_spacing : $narrow}]
  set track [expr {int(floor(double($low - $need - $half - $offset) / $period))}]
  for {} {$offset + $track * $period - $half - $need < $high} {incr track} {
    set centre [expr {$offset + $track * $period}]
    if {$low < $centre + $half + $need && $high > $centre - $half - $need} {
      return 1
    }
  }
  return 0
}

proc via_shapes {box} {
  if {[$box getTechVia] ne "NULL"} {
    set via [$box getTechVia]
  } else {
    set via [$box getBlockVia]
  }
  set name [$via getName]
  if {![dict exists $::via_cache $name]} {
    set shapes {}
    foreach shape [$via getBoxes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M6 M7}} {
        lappend shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    dict set ::via_cache $name $shapes
  }
  lassign [$box getViaXY] x y
  lmap shape [dict get $::via_cache $name] {
    lassign $shape layer_name x1 y1 x2 y2
    list $layer_name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  }
}

set via_cache      {}
set removed_stacks 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    # Shapes on M6 and M7 by stack position, and the stacks that come too close
    set at_x {}
    set close {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set shapes [via_shapes $box]
      } elseif {[[$box getTechLayer] getName] in {M6 M7}} {
        set shapes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      } else {
        continue
      }
      foreach shape $shapes {
        lassign $shape layer_name x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2}]
        dict lappend at_x $x [list $box $y1 $y2]
        if {[too_close {*}$shape]} {
          lappend close [list $x $y1 $y2]
        }
      }
    }

    set reach [expr {round(0.1 * $dbu)}]
    set gone {}
    foreach stack [lsort -unique $close] {
      lassign $stack x low high
      foreach entry [dict get $at_x $x] {
        lassign $entry box y1 y2
        if {$y2 < $low - $reach || $y1 > $high + $reach || [dict exists $gone $box]} {
          continue
        }
        dict set gone $box 1
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match via6_7* [[$box getBlockVia] getName]]} {
          incr removed_stacks
        }
        odb::dbSBox_destroy $box
      }
    }
  }
}
puts "pdn: $removed_stacks stacks removed beside reserved tracks"
