# ============================================================================
# func.sdc    Functional mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period      625
set ring_period     10000

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan muxes select functional data in this mode.
set_case_analysis 0 [get_ports scan_en]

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
# Links on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Rows in
set_input_delay  {*}$outside -max 284 [get_ports {in_valid in_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {in_valid in_data[*]}]
set_output_delay {*}$outside -max 284 [get_ports in_ready]
set_output_delay {*}$outside -min 0   [get_ports in_ready]

# Reconstructed rows
set_output_delay {*}$outside -max 284 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {rec_valid rec_data[*]}]
set_input_delay  {*}$outside -max 284 [get_ports rec_ready]
set_input_delay  {*}$outside -min 0   [get_ports rec_ready]

# Neighbor-line read requests
set_input_delay  {*}$outside -max 284 [get_ports {nbr_req_valid nbr_req_addr[*] nbr_req_ctx[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {nbr_req_valid nbr_req_addr[*] nbr_req_ctx[*]}]
set_output_delay {*}$outside -max 284 [get_ports nbr_req_ready]
set_output_delay {*}$outside -min 0   [get_ports nbr_req_ready]

# Neighbor-line read data
set_output_delay {*}$outside -max 320 [get_ports {nbr_rsp_valid nbr_rsp_data[*] nbr_rsp_ctx[*]}]
set_output_delay {*}$outside -min 0   [get_ports {nbr_rsp_valid nbr_rsp_data[*] nbr_rsp_ctx[*]}]
set_input_delay  {*}$outside -max 320 [get_ports nbr_rsp_ready]
set_input_delay  {*}$outside -min 0   [get_ports nbr_rsp_ready]

# Levels
set_output_delay {*}$outside -max 390 [get_ports {lvl_valid lvl_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {lvl_valid lvl_data[*]}]
set_input_delay  {*}$outside -max 390 [get_ports lvl_ready]
set_input_delay  {*}$outside -min 0   [get_ports lvl_ready]

# ----------------------------------------------------------------------------
# Register ring on ring_clk
# ----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 5000 [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The resets assert asynchronously and are released through the reset
# synchronizers, so only their arrival is bounded, within one period of the
# domain, and the synchronizer's first stage takes the release.
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Hold is not checked on an asynchronous assertion.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or is data held stable by the commit handshake, so each path is
# bounded to one clk period instead of being cut.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold across asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The chains shift only in shift mode, but their ports stay timed here, at
# half a period, so that no port is left unconstrained.
set scan_budget      312
set ring_scan_budget 5000
set clk_scan_in      [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out     [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$outside      -max $scan_budget      $clk_scan_in
set_input_delay  {*}$outside      -min 0                 $clk_scan_in
set_output_delay {*}$outside      -max $scan_budget      $clk_scan_out
set_output_delay {*}$outside      -min 0                 $clk_scan_out
set_input_delay  {*}$ring_outside -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_outside -min 0                 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0                 [get_ports {scan_out[7]}]
