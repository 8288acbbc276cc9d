source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/7_place_detail.odb
load_timing
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustments { set_global_routing_layer_adjustment $layer $share }

# CLOCK TREES
# One tree for clk_core over registers, clock gates and SRAM clock pins, balanced through the gates; clk_fabric gets its
# own small tree near the west edge. Leaf clusters keep to the Liberty fanout limit, and the skew bound keeps the tree
# from spending skew on data paths beyond it. No root cell is named, since that setting also applies to the root behind
# every clock gate, which drives a few registers.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -buf_list $cts_buffers \
    -apply_ndr $cts_ndr

# PLACEMENT
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
check_macros
check_supplies 0

# REPORTS
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_clock_latency -clock {clk_core clk_fabric} > $reports/cts_latency.rpt
report_clock_skew
report_clock_latency -clock clk_core
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 8_clock_tree
