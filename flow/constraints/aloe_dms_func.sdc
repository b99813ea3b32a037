# the pixel clock's period is the speed grade's, given once in its design
# description and passed here as PIX_PERIOD: 7.936 ns at 126 MHz, 6.613 ns at
# 151.2 MHz
if {![info exists ::env(PIX_PERIOD)]} {
  error "PIX_PERIOD is not set: the speed grade gives the pixel clock's period"
}
set pix_period $::env(PIX_PERIOD)
set reg_period 20.0

# clocks
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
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

# the chip holds both test pins low outside scan test
set_case_analysis 0 [get_ports {test_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set pix [at_mean_arrival pix_clk]
set reg [at_mean_arrival reg_clk]

# raw in and rgb out
set stream_in [get_ports {raw_valid raw_data* raw_sof raw_eol rgb_ready}]
set stream_out [get_ports {raw_ready rgb_valid rgb_data* rgb_sof rgb_eol}]
set_input_delay {*}$pix -min 0.0 $stream_in
set_input_delay {*}$pix -max 3.2 $stream_in
set_output_delay {*}$pix -min 0.0 $stream_out
set_output_delay {*}$pix -max 3.2 $stream_out

# map in and map out, from the dma across the die
set dma_in [get_ports {map_in_valid map_in_data* map_in_sof map_out_ready}]
set dma_out [get_ports {map_in_ready map_out_valid map_out_data* map_out_sof}]
set_input_delay {*}$pix -min 0.0 $dma_in
set_input_delay {*}$pix -max 4.0 $dma_in
set_output_delay {*}$pix -min 0.0 $dma_out
set_output_delay {*}$pix -max 4.0 $dma_out

# motion vectors
set vector_in [get_ports {mv_valid mv_data* mv_sof}]
set vector_out [get_ports mv_ready]
set_input_delay {*}$pix -min 0.0 $vector_in
set_input_delay {*}$pix -max 3.6 $vector_in
set_output_delay {*}$pix -min 0.0 $vector_out
set_output_delay {*}$pix -max 3.6 $vector_out

# register port
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg -min 0.0 $register_in
set_input_delay {*}$reg -max 9.0 $register_in
set_output_delay {*}$reg -min 0.0 $register_out
set_output_delay {*}$reg -max 9.0 $register_out

# scan and test pins, 40% of their clock's period
set pix_test_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pix_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$pix -min 0.0 $pix_test_in
set_input_delay {*}$pix -max [expr {0.4 * $pix_period}] $pix_test_in
set_output_delay {*}$pix -min 0.0 $pix_test_out
set_output_delay {*}$pix -max [expr {0.4 * $pix_period}] $pix_test_out
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[8]}]
set_input_delay {*}$reg -max [expr {0.4 * $reg_period}] [get_ports {scan_in[8]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[8]}]
set_output_delay {*}$reg -max [expr {0.4 * $reg_period}] [get_ports {scan_out[8]}]

# resets
set_input_delay -clock pix_clk 0.0 [get_ports pix_rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
set reset_pins [get_ports {pix_rst_n reg_rst_n}]
# both reset pins are asynchronous and meet only reset synchronizers here, so they get a bound instead of a budget
set_max_delay $pix_period -ignore_clock_latency -from $reset_pins
# a release can fall in any cycle and the second synchronizer stage absorbs it, so removal is not checked at the pins
set_false_path -hold -from $reset_pins

# crossings between the clocks
set into_pix [get_cells {u_registers.u_settings_request_sync.stage1* u_registers.u_status_request_sync.stage1* u_registers.pix_settings*}]
set into_reg [get_cells {u_registers.u_settings_ack_sync.stage1* u_registers.u_status_ready_sync.stage1* u_registers.status_copy*}]
# toggles into two-stage synchronizers, and held words that stay still until a synchronized toggle loads them, need only a bound on their skew
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks reg_clk] -to $into_pix
# the receiving clock has no phase relation to the sender, so a hold check means nothing here
set_false_path -hold -from [get_clocks reg_clk] -to $into_pix
# the same two kinds of crossing in the other direction
set_max_delay $pix_period -ignore_clock_latency -from [get_clocks pix_clk] -to $into_reg
# no phase relation, so no hold check
set_false_path -hold -from [get_clocks pix_clk] -to $into_reg
