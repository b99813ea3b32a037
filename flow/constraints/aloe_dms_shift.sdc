set shift_period 50.0
set port_delay [expr {0.4 * $shift_period}]

# clocks, both pins driven by the tester's shift clock
create_clock -name pix_clk -period $shift_period [get_ports pix_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the tester holds both test pins high while the chains shift
set_case_analysis 1 [get_ports {test_mode scan_en}]
# the tester holds both resets released while the chains shift
set_case_analysis 1 [get_ports {pix_rst_n reg_rst_n}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set pix [at_mean_arrival pix_clk]
set reg [at_mean_arrival reg_clk]

# pixel-domain ports and chains 0 to 7
set pix_in [get_ports {raw_valid raw_data* raw_sof raw_eol rgb_ready map_in_valid map_in_data* map_in_sof map_out_ready mv_valid mv_data* mv_sof pix_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pix_out [get_ports {raw_ready rgb_valid rgb_data* rgb_sof rgb_eol map_in_ready map_out_valid map_out_data* map_out_sof mv_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pix -min 0.0 $pix_in
set_input_delay {*}$pix -max $port_delay $pix_in
set_output_delay {*}$pix -min 0.0 $pix_out
set_output_delay {*}$pix -max $port_delay $pix_out

# register-domain ports and chain 8
set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata* reg_rst_n scan_in[8]}]
set reg_out [get_ports {reg_ack reg_rdata* scan_out[8]}]
set_input_delay {*}$reg -min 0.0 $reg_in
set_input_delay {*}$reg -max $port_delay $reg_in
set_output_delay {*}$reg -min 0.0 $reg_out
set_output_delay {*}$reg -max $port_delay $reg_out

# crossings between the clocks, bounded by the speed grade's functional pixel
# period, given as PIX_PERIOD
if {![info exists ::env(PIX_PERIOD)]} {
  error "PIX_PERIOD is not set: the speed grade gives the functional pixel period"
}
set crossing_bound $::env(PIX_PERIOD)
set into_pix [get_cells {u_registers.u_settings_request_sync.stage1* u_registers.u_status_request_sync.stage1* u_registers.pix_settings*}]
set into_reg [get_cells {u_registers.u_settings_ack_sync.stage1* u_registers.u_status_ready_sync.stage1* u_registers.status_copy*}]
# toggles into two-stage synchronizers, and held words that stay still until a synchronized toggle loads them, need only a bound on their skew
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $into_pix
# the receiving clock has no phase relation to the sender, so a hold check means nothing here
set_false_path -hold -from [get_clocks reg_clk] -to $into_pix
# the same two kinds of crossing in the other direction
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pix_clk] -to $into_reg
# no phase relation, so no hold check
set_false_path -hold -from [get_clocks pix_clk] -to $into_reg
