# Repair settings of the 150 MHz grade: the base's, at the router's high effort, which adds setup repair rounds and
# places again around new logic, and closing every end within reach, which the repair reports (RSZ-9945) where the
# worst end stays short.
source tools/repair.tcl
set_effort high
set_opt_config -close_reachable 1
