# ============================================================================
# synth.tcl    gatesyn synthesis of the flat level
# ============================================================================

set out_dir $env(SYNTH_DIR)
set top     $env(DESIGN)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set_thread_count $env(THREADS)

# The first library sets the units (ps, fF), so the SRAM views come last.
foreach lib $env(SLOW_LIBS) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $env(DONT_USE)

read_lef $env(TECH_LEF)
read_lef $env(CELL_LEFS)
read_lef $env(MACRO_LEFS)

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Every register of the source stays, with its own polarity, so that scan,
# the register checks and equivalence see the RTL's flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$env(RTL_FILES)
# Lanes stay modules, so their cells keep the lane's name for placement.
foreach module $env(KEEP_MODULES) {
  set_keep_hierarchy $module
}
link_design $top
read_sdc -read_dir $env(SIGNOFF_DIR) $env(FUNC_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort $env(SYNTH_EFFORT)

report_results
report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_design_area            > $out_dir/area.rpt
report_checks -path_count 20  > $out_dir/timing.rpt

write_netlist -flat -paths -noattr $out_dir/$top.v
