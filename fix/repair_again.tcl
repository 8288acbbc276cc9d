# A second round of repair on the extraction of the first round's routing, as the flow's last repair does.
set repair_from 3_repair
set repair_to 4_repair
source fix/repair.tcl
