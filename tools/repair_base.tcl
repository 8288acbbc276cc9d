# Repair settings of the base from release 1.4: the flow's, at the router's high effort, which adds setup repair
# rounds and places again around new logic, and closing every end within reach.
source tools/repair.tcl
set_effort high
set_opt_config -close_reachable 1
