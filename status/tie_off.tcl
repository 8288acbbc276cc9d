# TIE-OFF
# The fabric side's synchronizer of the core reset status has no reset. Every register cell of the kit has a reset
# pin, so each of its two registers keeps its cell and takes a tie-high cell of its own on that pin.
set tied_registers {u_cfg_cdc.u_core_reset_sync.first u_cfg_cdc.u_core_reset_sync.second}
set tie_master sg13g2_tiehi
set tie_pin L_HI
set reset_pin RESET_B

proc tie_name {register} { return status_tie_[lindex [split $register .] end] }
