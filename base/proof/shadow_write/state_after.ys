cd lsu_cfg_group
rename u_cfg_regs.shadow_write state_shadow_write
rename u_cfg_regs.shadow_index state_shadow_index
rename u_cfg_regs.shadow_field state_shadow_field
rename u_cfg_regs.shadow_data state_shadow_data
cd ..
