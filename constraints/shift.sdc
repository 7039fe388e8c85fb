# ============================================================================
# shift.sdc    Scan shift mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period    10000

create_clock -name clk      -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Every scan flop takes its scan input in this mode.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical-only, so they get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set port_driver     BUFx4_ASAP7_75t_R
set port_load       4

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set scan_budget  2000

# Chains 0 to 6 on clk
set clk_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$outside -max $scan_budget $clk_scan_in
set_input_delay  {*}$outside -min 0            $clk_scan_in
set_output_delay {*}$outside -max $scan_budget $clk_scan_out
set_output_delay {*}$outside -min 0            $clk_scan_out

# Chain 7 on ring_clk
set_input_delay  {*}$ring_outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0            [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0            [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# Held by the tester during shift, and given the scan budget so that every
# path stays timed.
set clk_inputs   [get_ports {in_valid in_data[*] rec_ready nbr_req_valid nbr_req_addr[*] nbr_req_ctx[*] nbr_rsp_ready lvl_ready}]
set clk_outputs  [get_ports {in_ready rec_valid rec_data[*] nbr_req_ready nbr_rsp_valid nbr_rsp_data[*] nbr_rsp_ctx[*] lvl_valid lvl_data[*]}]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]

set_input_delay  {*}$outside      -max $scan_budget $clk_inputs
set_input_delay  {*}$outside      -min 0            $clk_inputs
set_output_delay {*}$outside      -max $scan_budget $clk_outputs
set_output_delay {*}$outside      -min 0            $clk_outputs
set_input_delay  {*}$ring_outside -max $scan_budget $ring_inputs
set_input_delay  {*}$ring_outside -min 0            $ring_inputs
set_output_delay {*}$ring_outside -max $scan_budget $ring_outputs
set_output_delay {*}$ring_outside -min 0            $ring_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The resets assert asynchronously and are released through the reset
# synchronizers, so only their arrival is bounded, within one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Hold is not checked on an asynchronous assertion.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The chains never cross domains, and the functional crossings keep the bound
# of the functional mode, so each path is bounded instead of being cut.
set crossing_bound  625
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold across asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
