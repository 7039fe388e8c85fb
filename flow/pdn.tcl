# ============================================================================
# pdn.tcl    Power grid, M1 and M2 rails to the M8 and M9 mesh
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------

# M5 and M8 straps cross where their via stacks leave pads on M6 and M7. The
# straps are centred midway between two reserved tracks and at most 0.16 um
# wide, so no pad lands on one. Both pitches are whole periods of the reserved
# tracks. The widths are entries of the layers' width tables.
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
set m8_pitch    [expr {20 * $reserved_period}]
set m5_offset   [strap_offset $core_llx $m7_offset]
set m8_offset   [strap_offset $core_lly $m6_offset]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins, where the top's grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 8.640 -pitch 20.480 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack crosses M6 and M7, whose cuts need the wider pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run on M4 and take the M5 straps that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}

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
