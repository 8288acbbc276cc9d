# ECO REVISION
# The R and B pins move to the east edge on a copy of the base's final database. They were handed to the top level,
# so they take the places of the committed pin file. Stages rerun when the content of their inputs changes, as the
# base stages do.
ECO_BUILD ?= build/lsu_eco
ECO_START ?= $(SHIP_BUILD)
ECO_PIN_FILE ?= doc/pins_eco.csv
ECO_COMMON := eco/settings.tcl flow/settings.tcl flow/checks.tcl

.PHONY: eco eco_changes eco_cases
.SECONDEXPANSION:

$(ECO_BUILD)/stamps/%.sum: $$(ECO_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO_INPUTS_base = eco/base.tcl $(ECO_COMMON) $(SDC_BOTH) $(ECO_START)/final.odb
ECO_INPUTS_pins = eco/pins.tcl $(ECO_COMMON) constraints/lsu_func.sdc $(ECO_START)/final.odb $(ECO_PIN_FILE)
ECO_INPUTS_route_global = eco/route_global.tcl $(ECO_COMMON) $(SDC_BOTH) $(ECO_BUILD)/1_pins.odb
ECO_INPUTS_route_detail = eco/route_detail.tcl $(ECO_COMMON) $(SDC_BOTH) $(ECO_BUILD)/2_route_global.odb
ECO_INPUTS_final = eco/final.tcl $(ECO_COMMON) $(SDC_BOTH) $(ECO_BUILD)/3_route_detail.odb
ECO_INPUTS_changes = eco/changed_instances.tcl $(ECO_START)/final.def $(ECO_BUILD)/final.def \
	$(ECO_BUILD)/reports/base_port_registers.txt $(ECO_BUILD)/reports/port_registers.txt

# STAGES
define eco_stage
$(ECO_BUILD)/$(1): $(ECO_BUILD)/stamps/$(2).sum
	@mkdir -p $(ECO_BUILD)/logs
	@echo "eco stage $(2)"
	@/usr/bin/time -f "eco stage $(2): %e s" env FLOW_BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_START) ECO_PIN_FILE=$(ECO_PIN_FILE) \
	    $(PLACE_ROUTE) eco/$(2).tcl > $(ECO_BUILD)/logs/$(2).log 2>&1 || { tail -20 $(ECO_BUILD)/logs/$(2).log; exit 1; }
endef
$(eval $(call eco_stage,reports/base_port_registers.txt,base))
$(eval $(call eco_stage,1_pins.odb,pins))
$(eval $(call eco_stage,2_route_global.odb,route_global))
$(eval $(call eco_stage,3_route_detail.odb,route_detail))
$(eval $(call eco_stage,final.odb,final))
$(ECO_BUILD)/reports/port_registers.txt: $(ECO_BUILD)/final.odb

# GDS
$(ECO_BUILD)/lsu.gds: $(ECO_BUILD)/final.odb flow/gds.py
	klayout -zz -rd design=$(TOP) -rd def_file=$(ECO_BUILD)/final.def -rd gds_out=$@ -rd tech_file=$(PLATFORM)/sg13g2.lyt \
	    -rd map_file=$(PLATFORM)/sg13g2.map -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	    -rd allow_empty='$(GDS_EMPTY)' -r flow/gds.py > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/gds.log

# CHANGED INSTANCES
# The list is written again when either layout changes and checked against the ECO's limits. The committed copy in
# eco/ is compared with it at sign-off.
$(ECO_BUILD)/changed_instances.txt: $(ECO_BUILD)/stamps/changes.sum
	tclsh eco/changed_instances.tcl $(ECO_START)/final.def $(ECO_BUILD)/final.def $(ECO_BUILD)/reports/base_port_registers.txt \
	    $(ECO_BUILD)/reports/port_registers.txt $@

eco_changes: $(ECO_BUILD)/changed_instances.txt
	tclsh eco/check_changes.tcl $(ECO_BUILD)/changed_instances.txt

# The check must reject each bad copy of the committed list.
eco_cases:
	tests/cases/eco_cases.sh eco/changed_instances.txt $(ECO_BUILD)/cases

eco: $(ECO_BUILD)/lsu.gds eco_changes
