
# BASE, RELEASE 1.4
# The base laid out again from synthesis of its 1.2 RTL with the release 1.4 patches; every other setting is the
# flow's unless set below.

# PINS
# The pins were handed to the top level and stay place for place: each port goes to its place in the committed pin
# file, which fixes it, so the pin groups leave it there.
set base_pin_file doc/pins_base.csv

# POWER RECOVERY
# Spare setup slack beyond the routed margin goes to smaller cells on the extracted layout, before the final views.
set power_recovery_percent 100

# REPAIR
# The issue loop missed by 0.08 ns at sign-off on 29 endpoints after the RTL changes, with the flow's repair.
set repair_hook tools/repair_base.tcl
