# GRADE UTILIZATION
# The grade keeps the base's outline, which the base's 52 % sized, so its utilization follows its larger netlist.
# It must stay at or under 60 %, where the grade's layouts still routed without overflow.
set target_utilization 55.0
set utilization_band 5.0
