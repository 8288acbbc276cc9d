source status/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/2_route.odb
load_scenes
set_propagated_clocks
set reports $build_dir/reports
file mkdir $reports

# FINAL VIEWS
# Written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# EXTRACTION
extract_layout $build_dir/final.spef

# REPORTS
report_scenes
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -scenes $scene -path_delay max -group_path_count $report_paths -fields {fanout cap slew} -digits 3 \
        > $reports/final_setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count $report_paths -digits 3 > $reports/final_hold_$scene.rpt
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
