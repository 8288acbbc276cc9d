# RELEASE 1.2 FUNCTIONAL ECO
# The base's 1.2 RTL is the released RTL with fix/rtl/lsu.patch, built into the ECO's own folder. The release 1.1
# layout in build/lsu stays the ECO's starting point: the logic change is found on the start's netlist, proven equal
# to a synthesis of the 1.2 RTL at every register, and made on the routed database. The grade carries its form of
# the change, fix/rtl/lsu_150.patch, in its own RTL from release 1.3 on.
FIX_BUILD := build/lsu_fix
FIX_PATCHES := fix/rtl/lsu.patch
FIX_COMMON := fix/settings.tcl flow/settings.tcl flow/checks.tcl
FIX_TOOLS := fix/logic_patch.py fix/netsim.py

.PHONY: fix_sources fix_synth fix_patch fix_check fix_layout fix_changes fix
.SECONDEXPANSION:

fix_sources:
	@fix/sources.sh $(FIX_BUILD) $(FIX_PATCHES)

# The synthesis of the 1.2 RTL is the patch's target, and sign-off's files.synth for the changed base.
fix_synth: fix_sources
	$(MAKE) BUILD=$(FIX_BUILD) RTL_LIST=$(FIX_BUILD)/rtl/lsu.f $(FIX_BUILD)/synth.v

$(FIX_BUILD)/stamps/%.sum: $$(FIX_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(FIX_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FIX_STATES := fix/states/base.txt
FIX_INPUTS_patch = $(FIX_TOOLS) $(FIX_STATES) $(BUILD)/final.v $(FIX_BUILD)/synth.v
FIX_INPUTS_logic = fix/logic.tcl $(FIX_COMMON) $(SDC_BOTH) $(FIX_BUILD)/logic_patch.tcl $(BUILD)/final.odb
FIX_INPUTS_route = fix/route.tcl $(FIX_COMMON) $(SDC_BOTH) $(FIX_BUILD)/1_logic.odb
FIX_INPUTS_repair = fix/repair.tcl $(REPAIR_SCRIPTS) $(FIX_COMMON) $(SDC_BOTH) $(FIX_BUILD)/2_route.odb
FIX_INPUTS_repair_again = fix/repair_again.tcl fix/repair.tcl $(REPAIR_SCRIPTS) $(FIX_COMMON) $(SDC_BOTH) $(FIX_BUILD)/3_repair.odb
FIX_INPUTS_final = fix/final.tcl $(FIX_COMMON) $(SDC_BOTH) $(FIX_BUILD)/4_repair.odb

# LOGIC PATCH
fix_patch: $(FIX_BUILD)/logic_patch.tcl
$(FIX_BUILD)/logic_patch.tcl: $(FIX_BUILD)/stamps/patch.sum
	@mkdir -p $(FIX_BUILD)/logs
	python3 fix/logic_patch.py --layout $(BUILD)/final.v --target $(FIX_BUILD)/synth.v $(addprefix --lib ,$(SLOW_LIBS)) \
	    --fast-allocation --single-as-needed --state $(FIX_STATES) \
	    --patch $@ --report $(FIX_BUILD)/logic_patch.txt > $(FIX_BUILD)/logs/logic_patch.log 2>&1 \
	    || { tail -20 $(FIX_BUILD)/logs/logic_patch.log; exit 1; }
	@tail -1 $(FIX_BUILD)/logs/logic_patch.log

# STAGES
define fix_stage
$(FIX_BUILD)/$(1).odb: $(FIX_BUILD)/stamps/$(2).sum
	@mkdir -p $(FIX_BUILD)/logs
	@echo "fix stage $(2)"
	@/usr/bin/time -f "fix stage $(2): %e s" env FLOW_BUILD=$(FIX_BUILD) FIX_START=$(BUILD) \
	    $(PLACE_ROUTE) fix/$(2).tcl > $(FIX_BUILD)/logs/$(2).log 2>&1 || { tail -20 $(FIX_BUILD)/logs/$(2).log; exit 1; }
endef
$(eval $(call fix_stage,1_logic,logic))
$(eval $(call fix_stage,2_route,route))
$(eval $(call fix_stage,3_repair,repair))
$(eval $(call fix_stage,4_repair,repair_again))
$(eval $(call fix_stage,final,final))

# EQUIVALENCE AT THE REGISTERS
# Every register's next state, output and macro input of the patched netlist, and of the final one after repair, must
# equal the synthesis of the 1.2 RTL, as functions of the registers, inputs and macro outputs. A difference found
# here is added to the patch's states with --state, which the next patch then meets. In scan shift (scan_en at 1)
# every register's next state and scan output of the final netlist must equal the start layout's: the chains shift
# as they did.
fix_check: $(FIX_BUILD)/final.odb
	python3 fix/cut_check.py --golden $(FIX_BUILD)/synth.v --candidate $(FIX_BUILD)/1_logic.v \
	    $(addprefix --lib ,$(SLOW_LIBS)) --work $(FIX_BUILD)/cut_logic
	python3 fix/cut_check.py --golden $(FIX_BUILD)/synth.v --candidate $(FIX_BUILD)/final.v \
	    $(addprefix --lib ,$(SLOW_LIBS)) --work $(FIX_BUILD)/cut_final
	python3 fix/cut_check.py --scan --golden $(BUILD)/final.v --candidate $(FIX_BUILD)/final.v \
	    $(addprefix --lib ,$(SLOW_LIBS)) --work $(FIX_BUILD)/cut_scan

fix_layout: $(FIX_BUILD)/final.odb

# GDS
$(FIX_BUILD)/lsu.gds: $(FIX_BUILD)/final.odb flow/gds.py
	klayout -zz -rd design=$(TOP) -rd def_file=$(FIX_BUILD)/final.def -rd gds_out=$@ -rd tech_file=$(PLATFORM)/sg13g2.lyt \
	    -rd map_file=$(PLATFORM)/sg13g2.map -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	    -rd allow_empty='$(GDS_EMPTY)' -r flow/gds.py > $(FIX_BUILD)/logs/gds.log 2>&1 || { tail -20 $(FIX_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(FIX_BUILD)/logs/gds.log

# CHANGED INSTANCES
# The list of the base's functional ECO, counted from its release 1.1 layout, with no clock tree change allowed. The
# committed copy in fix/ is compared with it at sign-off.
FIX_EMPTY_CLOCKS := $(FIX_BUILD)/reports/no_port_registers.txt
$(FIX_BUILD)/changed_instances.txt: $(FIX_BUILD)/final.odb $(BUILD)/final.odb eco/changed_instances.tcl
	@mkdir -p $(FIX_BUILD)/reports && : > $(FIX_EMPTY_CLOCKS)
	tclsh eco/changed_instances.tcl $(BUILD)/final.def $(FIX_BUILD)/final.def $(FIX_EMPTY_CLOCKS) $(FIX_EMPTY_CLOCKS) $@

fix_changes: $(FIX_BUILD)/changed_instances.txt
	tclsh eco/check_changes.tcl $(FIX_BUILD)/changed_instances.txt

fix: $(FIX_BUILD)/lsu.gds fix_changes fix_check

# START AND SHIPPED LAYOUTS
# The base's release 1.1 final DEF, which its ECO starts from, must be the one that release 1.1 signed off, and the
# final DEF files of the base's ECO and of the ECO revision the ones that the release run of 1.2 built, byte for byte
# (their SHA-256 in fix/start_defs.sha256 and fix/shipped_defs.sha256).
.PHONY: fix_start_defs fix_shipped_defs
fix_start_defs: $(BUILD)/final.odb
	sha256sum -c fix/start_defs.sha256

fix_shipped_defs: $(FIX_BUILD)/final.odb $(ECO_BUILD)/final.odb
	sha256sum -c fix/shipped_defs.sha256

# FOUR-STATE RESET
# The reset check of the base, run on the 1.2 RTL and on its synthesis.
.PHONY: fix_reset_x
fix_reset_x: fix_sources
	$(MAKE) BUILD=$(FIX_BUILD) RTL_LIST=$(FIX_BUILD)/rtl/lsu.f $(FIX_BUILD)/synth.v
	scripts/reset_x.sh rtl $(FIX_BUILD)/rtl/lsu.f $(CHECKS)/reset_x_rtl_fix
	scripts/reset_x.sh netlist $(FIX_BUILD)/synth.v $(CHECKS)/reset_x_netlist_fix
