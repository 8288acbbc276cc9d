source eco/settings.tcl
set_thread_count $threads
read_db $base_db
load_scenes
set_propagated_clocks
set reports $build_dir/reports
file mkdir $reports

# BASE TIMING
# The base layout is extracted here as the ECO's final layout will be, so that both are read alike.
extract_layout $build_dir/base.spef
report_moved_paths base
report_scenes
write_register_clocks $reports/base_port_registers.txt
file delete {*}[glob $build_dir/base*.spef]
