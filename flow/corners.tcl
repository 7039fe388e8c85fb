# ============================================================================
# corners.tcl    Slow and fast corners for the stages after placement
# ============================================================================

source flow/common.tcl

proc read_corner_libraries {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }

  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  # The SRAMs have one typical view, which serves the fast corner too.
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# One corner alone, for views that must not mix the corners' delays
proc read_single_corner {corner} {
  switch $corner {
    slow    { set libraries $::env(SLOW_LIBS) }
    fast    { set libraries $::env(FAST_LIBS) }
    default { error "no corner named $corner" }
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $libraries $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Clock nets above the leaf buffers, which reach only buffers, inverters and
# clock gates. A net into a clock gate counts, although the router takes the
# gate's clock pin for a register's.
proc clock_trunk_nets {} {
  set block   [ord::get_db_block]
  set trunks  {}
  set seen    {}
  set pending {}
  foreach port $::env(CLOCK_PORTS) {
    lappend pending [[$block findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Setup at the slow corner, hold at both
proc report_corners {stage dir} {
  foreach {corner delay} {slow max fast max slow min fast min} {
    puts "$stage: $corner corner, $delay paths"
    report_checks -scenes $corner -path_delay $delay -format slack_only -digits 1
  }
  report_tns -max -digits 1
  report_tns -min -digits 1
  report_clock_latency -scenes slow -digits 1
  report_clock_latency -scenes fast -digits 1
  report_design_area
  report_checks -scenes slow -path_delay max -group_path_count 20 -format end > $dir/$stage.endpoints.rpt
  report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout cap slew} > $dir/$stage.paths.rpt
  report_checks -scenes slow -path_delay min -group_path_count 5 > $dir/$stage.hold_slow.rpt
  report_checks -scenes fast -path_delay min -group_path_count 5 > $dir/$stage.hold_fast.rpt
}

# Share of cells in the fastest flavour, against its limit
proc report_slvt_share {} {
  set cells 0
  set slvt  0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {double($slvt) / $cells}]
  puts [format "slvt: %d of %d cells, %.1f %% (limit %.0f %%)" $slvt $cells [expr {100 * $share}] [expr {100 * $::env(SLVT_SHARE_MAX)}]]
  if {$share > $::env(SLVT_SHARE_MAX)} {
    error "slvt: share over the limit"
  }
}

# Cells of late paths take the fastest flavour of their own size, which
# changes neither their place nor their pins. The repair may not choose that
# flavour by itself, so the fast cells stay on late paths alone. Returns the
# number of cells swapped in the last round.
proc swap_late_cells {margin paths rounds report} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  for {set round 1} {$round <= $rounds} {incr round} {
    report_checks -scenes slow -path_delay max -slack_max $margin \
      -group_path_count $paths -endpoint_path_count 1 -digits 1 > $report
    set cells {}
    set file [open $report]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s+[-\d.]+\s+[-\d.]+ [\^v] (\S+)/\S+ \((\S+)\)} $line -> name master]} {
        dict set cells $name $master
      }
    }
    close $file
    set swapped 0
    dict for {name master} $cells {
      if {![regexp {^(.*)_ASAP7_75t_[RL]$} $master -> base]} {
        continue
      }
      set fast [$db findMaster ${base}_ASAP7_75t_SL]
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if {$fast eq "NULL" || $inst eq "NULL"} {
        continue
      }
      $inst swapMaster $fast
      incr swapped
    }
    puts "slvt: round $round, $swapped cells of late paths take the fastest flavour"
    report_worst_slack -max -digits 1
    if {$swapped == 0} {
      break
    }
  }
  return $swapped
}
