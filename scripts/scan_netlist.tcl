# ============================================================================
# scan_netlist.tcl    Netlist and chain lengths of a layout
# ============================================================================

set layout   $env(SCAN_DEF)
set out_dir  $env(SCAN_OUT_DIR)
set chains   8

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $layout
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each chain is followed back from its output port to its input port. Every
# SDFH drives QN, so each flop inverts, and so does any inverter on the path.
set table   [open $out_dir/chains.txt w]
set lengths    {}
set inversions {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net       [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length    0
  set inversion 0
  set status    broken
  while {$net ne "NULL"} {
    set reached_input 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_in\[$chain\]"} {
        set reached_input 1
      }
    }
    if {$reached_input} {
      set status complete
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      incr length
      set inversion [expr {!$inversion}]
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(INV|CKINV|BUF|HB)} $master -> kind]} {
      if {$kind in {INV CKINV}} {
        set inversion [expr {!$inversion}]
      }
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  puts $table "$chain $length $inversion $status"
  lappend lengths $length
  lappend inversions $inversion
  puts "scan_netlist: chain $chain, $length flops, inversion $inversion, $status"
}
close $table

set header [open $out_dir/chains.svh w]
puts $header "localparam int CHAIN_LENGTH \[$chains\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_INVERSION \[$chains\] = '{[join $inversions {, }]};"
close $header

# ----------------------------------------------------------------------------
# Committed chain table
# ----------------------------------------------------------------------------

# The shift testbench takes each chain as it is built, so a chain of the
# wrong length or polarity would still shift. The committed table holds the
# chains to what the top expects.
if {[info exists env(SCAN_TABLE)]} {
  set expected {}
  set source [open $env(SCAN_TABLE)]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*(\d+)\s+(\d+)\s+([01])\s*$} $line -> chain length inversion]} {
      dict set expected $chain [list $length $inversion]
    }
  }
  close $source
  set differ {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set built [list [lindex $lengths $chain] [lindex $inversions $chain]]
    if {![dict exists $expected $chain]} {
      puts "scan_netlist: chain $chain is missing from the table"
      lappend differ $chain
    } elseif {[dict get $expected $chain] ne $built} {
      lassign [dict get $expected $chain] length inversion
      puts "scan_netlist: chain $chain differs from the table, $length flops and inversion $inversion expected"
      lappend differ $chain
    }
  }
  if {[dict size $expected] != $chains} {
    puts "scan_netlist: the table lists [dict size $expected] chains, not $chains"
    lappend differ table
  }
  if {[llength $differ] > 0} {
    puts "scan_netlist: FAIL, $env(SCAN_TABLE) not met: [join $differ {, }]"
  } else {
    puts "scan_netlist: every chain matches $env(SCAN_TABLE)"
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/netlist.v
