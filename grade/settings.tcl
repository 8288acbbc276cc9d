
# SPEED GRADE
# The 150 MHz grade reads its own constraints; every other setting is the base's unless set below.
set sdc_func constraints/lsu_150_func.sdc
set sdc_shift constraints/lsu_150_shift.sdc
