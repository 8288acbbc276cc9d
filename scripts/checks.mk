# OWN SIMULATION CHECKS
# The scan check reads the chain lengths and end flops from the stitch stage's record.
SCAN_NETLIST ?= $(BUILD)/6_scan_stitch.v
SCAN_RECORD ?= $(BUILD)/logs/scan_stitch.log
CHECKS := build/checks

.PHONY: scan_shift reset_x reset_x_rtl reset_x_netlist check_cases

scan_shift: $(BUILD)/6_scan_stitch.odb
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_RECORD) $(CHECKS)/scan_shift

reset_x: reset_x_rtl reset_x_netlist

reset_x_rtl:
	scripts/reset_x.sh rtl rtl/lsu.f $(CHECKS)/reset_x_rtl

reset_x_netlist: $(BUILD)/synth.v
	scripts/reset_x.sh netlist $(BUILD)/synth.v $(CHECKS)/reset_x_netlist

# Each check must reject a broken chain, an unbalanced one and an RTL without one control reset.
check_cases: $(BUILD)/6_scan_stitch.odb
	PLACE_ROUTE="$(PLACE_ROUTE)" tests/run_cases.sh $(BUILD)/6_scan_stitch.v $(SCAN_RECORD) $(BUILD)/6_scan_stitch.odb $(CHECKS)/cases
