# ============================================================================
# ring_edit.tcl    Change list applied to the 2.1 connectivity
# ============================================================================

# The 2.1 wires are written out as they are, so a cut pin still has the
# wire of its old net on it. ring_cut.py takes those wires off.

set out_dir $env(RING_LAYOUT_DIR)

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(RING_START_DEF)
set block [ord::get_db_block]

proc find_pin {block name pin} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ring_edit: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ring_edit: $name has no pin $pin"
  }
  return $iterm
}

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

set cuts  [open $out_dir/cuts.txt w]
set joins [open $out_dir/joins.txt w]
set used  {}
set list  [open $env(RING_CHANGES)]
while {[gets $list line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch [lindex $words 0] {
    use {
      # Every input leaves the group's tie net.
      set name [lindex $words 1]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match spare_g* $name]} {
        error "ring_edit: $name is not a spare"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_g*_tie [$net getName]]} {
          puts $cuts "$name [[$iterm getMTerm] getName] [$net getName]"
          $iterm disconnect
        }
      }
      lappend used $name
    }
    cut {
      lassign [lrange $words 1 3] name pin net_name
      set iterm [find_pin $block $name $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "ring_edit: $name/$pin is not on $net_name"
      }
      puts $cuts "$name $pin $net_name"
      $iterm disconnect
    }
    connect {
      lassign [lrange $words 1 3] name pin net_name
      set iterm [find_pin $block $name $pin]
      if {[$iterm getNet] ne "NULL"} {
        error "ring_edit: $name/$pin is still on [[$iterm getNet] getName]"
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        if {![string match eco_* $net_name]} {
          error "ring_edit: no net $net_name"
        }
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
      } elseif {![string match eco_* $net_name]} {
        puts $joins "$name $pin $net_name"
      }
      $iterm connect $net
    }
    register {
      # A name for the proofs alone: the instance keeps its own.
      set name [lindex $words 1]
      if {[lsearch -exact $used $name] < 0} {
        error "ring_edit: $name names a register but is not used"
      }
    }
    default {
      error "ring_edit: cannot read '$line'"
    }
  }
}
close $list
close $cuts
close $joins
puts "ring_edit: [llength $used] spares used"

# ----------------------------------------------------------------------------
# Pin shapes of the touched nets
# ----------------------------------------------------------------------------

# The cut and the splice find a wire's contact with a pin by these shapes.
set touched {}
foreach file {cuts.txt joins.txt} {
  set channel [open $out_dir/$file]
  while {[gets $channel line] >= 0} {
    dict set touched [lindex $line 2] 1
  }
  close $channel
}
set shapes  [open $out_dir/pin_shapes.txt w]
set drivers [open $out_dir/drivers.txt w]
foreach net_name [dict keys $touched] {
  foreach iterm [[$block findNet $net_name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      puts $drivers "[$inst getName] [[$iterm getMTerm] getName] $net_name"
    }
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} {
          continue
        }
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        puts $shapes "$net_name [$inst getName] [[$iterm getMTerm] getName] [[$box getTechLayer] getName]\
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      }
    }
  }
}
close $shapes
close $drivers

# Cut pins, which no longer belong to their old net
set cut_shapes [open $out_dir/cut_shapes.txt w]
set channel [open $out_dir/cuts.txt]
while {[gets $channel line] >= 0} {
  lassign $line name pin net_name
  set inst [$block findInst $name]
  set transform [$inst getTransform]
  foreach mpin [[[$inst findITerm $pin] getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      $transform apply $rect
      puts $cut_shapes "$net_name $name $pin [[$box getTechLayer] getName]\
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
    }
  }
}
close $channel
close $cut_shapes

write_def $out_dir/edited.def
