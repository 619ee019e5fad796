# clocks
create_clock -name clk_core -period 640 [get_ports clk_core]
set_clock_uncertainty -setup 20 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fab -period 833.3 [get_ports clk_fab]
set_clock_uncertainty -setup 25 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# functional mode: the clock muxes pass clk_core and clk_fab, and scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the test controller holds scan_clk low outside scan
set_case_analysis 0 [get_ports scan_clk]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_fab scan_clk}]
set_load 3 [get_ports {req0_ready req1_ready}]
set_load 8 [get_ports {xlate0_valid xlate0_data[*] xlate1_valid xlate1_data[*]}]
set_load 5 [get_ports {fab_tx_valid fab_tx_data[*] fab_rx_ready ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_32x46}]

source /opt/signoff/sdc.tcl

# request ports, west
set outside [at_mean_arrival clk_core]
set west_inputs [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set_input_delay {*}$outside -max 224 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 224 [get_ports {req0_ready req1_ready}]
set_output_delay {*}$outside -min 0 [get_ports {req0_ready req1_ready}]

# translated ports, east
set_input_delay {*}$outside -max 320 [get_ports {xlate0_ready xlate1_ready}]
set_input_delay {*}$outside -min 0 [get_ports {xlate0_ready xlate1_ready}]
set east_outputs [get_ports {xlate0_valid xlate0_data[*] xlate1_valid xlate1_data[*]}]
set_output_delay {*}$outside -max 320 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# scan ports on clk_core, chains 0 to 13
set_input_delay {*}$outside -max 160 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set_output_delay {*}$outside -max 160 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]

# fabric ports, south
set outside [at_mean_arrival clk_fab]
set fabric_inputs [get_ports {fab_tx_ready fab_rx_valid fab_rx_data[*]}]
set fabric_outputs [get_ports {fab_tx_valid fab_tx_data[*] fab_rx_ready}]
set_input_delay {*}$outside -max 458 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 458 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# configuration ports, south
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$outside -max 333 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 333 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# scan ports on clk_fab, chains 14 and 15
set_input_delay {*}$outside -max 208.3 [get_ports {scan_in[14] scan_in[15]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[14] scan_in[15]}]
set_output_delay {*}$outside -max 208.3 [get_ports {scan_out[14] scan_out[15]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[14] scan_out[15]}]

# asynchronous reset pins
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_fab 0 [get_ports rst_fab_n]
# each reset pin enters its domain through a two-flop synchronizer, so only its wire delay is bounded
set_max_delay -ignore_clock_latency 640 -from [get_ports rst_core_n] -to [get_pins u_core_reset.u_pin_sync.stage0_q*/D]
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_core_reset.u_pin_sync.stage0_q*/D]
set_max_delay -ignore_clock_latency 640 -from [get_ports rst_fab_n] -to [get_pins u_fab_reset.u_pin_sync.stage0_q*/D]
set_false_path -hold -from [get_ports rst_fab_n] -to [get_pins u_fab_reset.u_pin_sync.stage0_q*/D]

# fifo gray pointers between clk_core and clk_fab
# a pointer or the transmit parity count changes one bit at a time, so its bits must reach the synchronizer within one clk_core period of each other
set gray_synchronizers [get_pins {u_fab_tx.u_wr_gray_sync.stage0_q*/D u_fab_tx.u_rd_gray_sync.stage0_q*/D u_fab_rx.u_wr_gray_sync.stage0_q*/D u_fab_rx.u_rd_gray_sync.stage0_q*/D u_config.u_tx_parity_sync.stage0_q*/D}]
set_max_delay -ignore_clock_latency 640 -to $gray_synchronizers
set_false_path -hold -to $gray_synchronizers

# configuration request and acknowledge toggles
# each toggle is a single bit into a two-flop synchronizer, bounded to one clk_core period
set config_synchronizers [get_pins {u_config.u_request_sync.stage0_q*/D u_config.u_ack_sync.stage0_q*/D}]
set_max_delay -ignore_clock_latency 640 -to $config_synchronizers
set_false_path -hold -to $config_synchronizers

# configuration address, data and read-data words
# these words are held while the request or acknowledge that guards them crosses, and the core loads none while it holds for a reset, so the capture register sees them settled
set config_requests [get_pins {u_config.address_q*/CLK u_config.write_q*/CLK u_config.wdata_q*/CLK}]
set_max_delay -ignore_clock_latency 640 -from $config_requests -to [get_clocks clk_core]
set_false_path -hold -from $config_requests -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency 640 -from [get_pins u_config.rdata_q*/CLK] -to [get_pins u_config.hrdata_q*/D]
set_false_path -hold -from [get_pins u_config.rdata_q*/CLK] -to [get_pins u_config.hrdata_q*/D]

# reset indications between the domains
# the four-phase reset handshake crosses as single bits into two-flop synchronizers
set reset_synchronizers [get_pins {u_reset_link.u_fab_req_sync.stage0_q*/D u_reset_link.u_fab_ack_sync.stage0_q*/D u_reset_link.u_core_req_sync.stage0_q*/D u_reset_link.u_core_ack_sync.stage0_q*/D u_reset_link.u_core_hold_sync.stage0_q*/D}]
set_max_delay -ignore_clock_latency 640 -to $reset_synchronizers
set_false_path -hold -to $reset_synchronizers
