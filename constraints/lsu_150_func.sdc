# CLOCKS
create_clock -name clk_core -period 6.67 [get_ports clk_core]
create_clock -name clk_fabric -period 20.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST PINS
# Functional mode holds the test controls low: clock gates follow their enables and resets pass their synchronizers.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# pipeline request and writeback
set request_in [get_ports -filter "direction == input" req_*]
set_input_delay {*}$core -max 2.9 $request_in
set_input_delay {*}$core -min 0.0 $request_in
set_output_delay {*}$core -max 2.9 [get_ports req_ready]
set_output_delay {*}$core -min 0.0 [get_ports req_ready]
set_output_delay {*}$core -max 2.9 [get_ports wb_*]
set_output_delay {*}$core -min 0.0 [get_ports wb_*]

# AXI master
set axi_in [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core -max 3.3 $axi_in
set_input_delay {*}$core -min 0.0 $axi_in
set axi_out [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core -max 3.3 $axi_out
set_output_delay {*}$core -min 0.0 $axi_out

# AHB-Lite slave
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max 10.0 $ahb_in
set_input_delay {*}$fabric -min 0.0 $ahb_in
set_output_delay {*}$fabric -max 10.0 $ahb_out
set_output_delay {*}$fabric -min 0.0 $ahb_out

# resets and scan
set core_test_in [get_ports {rst_core_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 2.9 $core_test_in
set_input_delay {*}$core -min 0.0 $core_test_in
set fabric_test_in [get_ports {rst_fabric_n scan_in[7]}]
set_input_delay {*}$fabric -max 2.9 $fabric_test_in
set_input_delay {*}$fabric -min 0.0 $fabric_test_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 2.9 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$fabric -max 2.9 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# CLOCK CROSSINGS
# The configuration handshake and the reset status cross between the two asynchronous clocks into the first stages of
# two-flop synchronizers, and into words that are held while the request or acknowledge that qualifies them is up.
set fabric_to_core_sync [get_pins {u_cfg_cdc.u_req_sync.first*/D u_cfg_cdc.u_fabric_reset_sync.first*/D}]
set core_to_fabric_sync [get_pins {u_cfg_cdc.u_ack_sync.first*/D u_cfg_cdc.u_core_reset_sync.first*/D}]
set fabric_to_core_held [get_pins {u_cfg_cdc.core_addr*/D u_cfg_cdc.core_write*/D u_cfg_cdc.core_wdata*/D}]
set core_to_fabric_held [get_pins {u_ahb_slave.ahb_hrdata*/D}]

# Request and fabric reset status reach the core synchronizers within one core period, so they settle before sampling.
set_max_delay 6.67 -ignore_clock_latency -from [get_clocks clk_fabric] -to $fabric_to_core_sync
# Hold does not apply where the capturing clock is asynchronous to the launching one; the bound above stays.
set_false_path -hold -from [get_clocks clk_fabric] -to $fabric_to_core_sync

# Acknowledge and core reset status reach the fabric synchronizers within one core period.
set_max_delay 6.67 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_fabric_sync
# Asynchronous capture, no hold relation; the bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to $core_to_fabric_sync

# Address, write flag and write data are held while the request is up, and the core side loads them only after its
# request synchronizer has passed the request, so one core period bounds them with margin.
set_max_delay 6.67 -ignore_clock_latency -from [get_clocks clk_fabric] -to $fabric_to_core_held
# Asynchronous capture of held words, no hold relation; the bound above stays.
set_false_path -hold -from [get_clocks clk_fabric] -to $fabric_to_core_held

# Read data is held while the acknowledge is up and loaded only after the acknowledge synchronizer sees it.
set_max_delay 6.67 -ignore_clock_latency -from [get_clocks clk_core] -to $core_to_fabric_held
# Asynchronous capture of a held word, no hold relation; the bound above stays.
set_false_path -hold -from [get_clocks clk_core] -to $core_to_fabric_held
