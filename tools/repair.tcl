# Repair settings of the place-and-route tool, sourced by the flow ahead of each timing repair.
# Its default price of area stopped setup repair 0.2 ns short of the target with 90 % of the core's room still free
# (RSZ-9933), so a percent of period is priced at 20 % of area, and repair runs its longer rounds.
set_opt_config -area_per_period 20 -effort high
