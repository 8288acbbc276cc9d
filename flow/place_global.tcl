source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/4_pdn.odb
load_timing
set_dont_use $dont_use

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }

# TIES AND PORTS
# Every tied pin gets its own tie cell beside it; the SRAM test pins alone would otherwise hang on a few long nets.
repair_tie_fanout -separation $tie_separation sg13g2_tielo/L_LO
repair_tie_fanout -separation $tie_separation sg13g2_tiehi/L_HI
buffer_ports -inputs -outputs -buffer_cell $port_buffer
# Test controls are held by case analysis, which port buffering passes over.
foreach port {scan_en scan_mode} {
    insert_buffer -net $port -buffer_cell $port_buffer -buffer_name ${port}_port -net_name ${port}_buffered
}

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design -case_ports

# CHECKS
check_macros
check_supplies 0
report_design_area
report_worst_slack -max
report_tns

save_stage 5_place_global
