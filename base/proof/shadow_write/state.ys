cd lsu_cfg_group
rename u_cfg_regs.counts state_counts
rename u_cfg_regs.last_valid state_last_valid
rename u_cfg_regs.last_uncorr state_last_uncorr
rename u_cfg_regs.last_array state_last_array
rename u_cfg_regs.last_row state_last_row
rename u_region_table.shadow_base state_shadow_base
rename u_region_table.shadow_limit state_shadow_limit
rename u_region_table.shadow_cfg state_shadow_cfg
rename u_region_table.active_base state_active_base
rename u_region_table.active_limit state_active_limit
rename u_region_table.active_cfg state_active_cfg
cd ..
