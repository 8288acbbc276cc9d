source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/6_scan_stitch.odb
load_timing
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }

# CHANNEL CAPS
# The density caps on corridors and east strips steer global placement only; the legalizer would read them as hard
# blockages and push the port buffers out of the corridors, so they go here.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

# REPAIR
# Scan wiring adds loads to every flop output and long nets from the scan ports, so limits are repaired again first.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
check_macros
check_supplies
check_constraints

# REPORTS
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count $report_paths -fields {fanout cap slew} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count $report_paths -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt

save_stage 7_place_detail
