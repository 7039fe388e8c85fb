# ============================================================================
# scan_swap.tcl    Swap plain flops for mux-scan flops
# ============================================================================

set scan_db      [ord::get_db]
set scan_block   [ord::get_db_block]
set scan_enable  [$scan_block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $scan_block scan_en]
  [$scan_block findBTerm scan_en] connect $scan_enable
}

# DFFHQNxN becomes SDFHxN of the same threshold flavour. Both store D on the
# rising edge and drive QN, so only SE and SI are new. Power pins join at the
# grid's global connect below.
set swapped 0
foreach inst [$scan_block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    continue
  }
  set scan_master [$scan_db findMaster SDFHx${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }

  # The masters differ in pin count, so the flop is rebuilt in place.
  set name      [$inst getName]
  set scan_inst [odb::dbInst_create $scan_block $scan_master ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}
puts "scan_swap: $swapped flops swapped"
global_connect
