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
	scripts/reset_x.sh rtl $(RTL_LIST) $(CHECKS)/reset_x_rtl

reset_x_netlist: $(BUILD)/synth.v
	scripts/reset_x.sh netlist $(BUILD)/synth.v $(CHECKS)/reset_x_netlist

# Each check must reject a broken chain, an unbalanced one and an RTL without one control reset.
check_cases: $(BUILD)/6_scan_stitch.odb
	PLACE_ROUTE="$(PLACE_ROUTE)" tests/run_cases.sh $(BUILD)/6_scan_stitch.v $(SCAN_RECORD) $(BUILD)/6_scan_stitch.odb $(CHECKS)/cases

# TIMING VIEWS
# Each revision's Liberty views in a wrapper against its flat layout at every corner, and a bad input: the slow view
# read at the fast corner, which the comparison must reject.
.PHONY: view_check view_cases
view_check: handoff
	PLACE_ROUTE="$(PLACE_ROUTE)" FLOW_THREADS=$(THREADS) scripts/check_views.sh $(SHIP_BUILD)
	PLACE_ROUTE="$(PLACE_ROUTE)" FLOW_THREADS=$(THREADS) scripts/check_views.sh $(ECO_BUILD)

view_cases: handoff
	PLACE_ROUTE="$(PLACE_ROUTE)" FLOW_THREADS=$(THREADS) tests/cases/view_swap.sh $(SHIP_BUILD)

# HAND-OFF CONSTRAINTS
# Each revision's hand-off SDCs read in a fresh timing session with the hand-off netlist and parasitics, and bad
# inputs: a sourced script, a missing reference register and a crossing that matches nothing.
.PHONY: handoff_sdc_check handoff_sdc_cases
handoff_sdc_check: handoff
	PLACE_ROUTE="$(PLACE_ROUTE)" FLOW_THREADS=$(THREADS) scripts/check_handoff_sdc.sh $(SHIP_BUILD)
	PLACE_ROUTE="$(PLACE_ROUTE)" FLOW_THREADS=$(THREADS) scripts/check_handoff_sdc.sh $(ECO_BUILD)

handoff_sdc_cases: handoff
	PLACE_ROUTE="$(PLACE_ROUTE)" FLOW_THREADS=$(THREADS) tests/cases/handoff_sdc_bad.sh $(SHIP_BUILD)
