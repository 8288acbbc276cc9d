# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_fabric -period 40.0 [get_ports clk_fabric]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST PINS
# Scan shift holds both test controls high: every clock gate is open, every flop loads its scan input, and the resets
# come straight from their ports.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# core ports, scan chains 0 to 6
set core_in [get_ports -filter "direction == input" {req_* axi_* rst_core_n scan_en scan_mode}]
lappend core_in {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_out [get_ports -filter "direction == output" {req_* wb_* axi_*}]
lappend core_out {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# fabric ports, scan chain 7
set fabric_in [get_ports -filter "direction == input" {ahb_* rst_fabric_n}]
lappend fabric_in {*}[get_ports {scan_in[7]}]
set fabric_out [get_ports -filter "direction == output" ahb_*]
lappend fabric_out {*}[get_ports {scan_out[7]}]
set_input_delay {*}$fabric -max 10.0 $fabric_in
set_input_delay {*}$fabric -min 0.0 $fabric_in
set_output_delay {*}$fabric -max 10.0 $fabric_out
set_output_delay {*}$fabric -min 0.0 $fabric_out

# CLOCK CROSSINGS
# The two shift clocks stay asynchronous, as no chain crosses between them. The functional crossings keep their
# functional bounds of one core period.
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
