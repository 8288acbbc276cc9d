source flow/settings.tcl
source flow/checks.tcl
set_thread_count $threads
read_db $build_dir/3_scan_swap.odb

# SUPPLY NETS
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $supply_net -pin_pattern {^VDD!$} -power
add_global_connection -net $supply_net -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# CORE GRID
# TopMetal1 straps carry the block's supply pins; TopMetal2 is left to the top level.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross every one of them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_metal5_width -pitch $sram_metal5_pitch -offset [expr {$sram_metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_macros
check_supplies

save_stage 4_pdn
