# RELEASE 1.2 FUNCTIONAL ECO
# The 1.2 RTL of each configuration is the released RTL with the patches of fix/rtl, built into the ECO's own folder.
# The release 1.1 layouts in build/lsu and build/lsu_150 stay the ECO's starting points: the logic change is found on
# the start's netlist, proven equal to a synthesis of the 1.2 RTL at every register, and made on the routed database.
FIX_BUILD := build/lsu_fix
GRADE_FIX_BUILD := build/lsu_150_fix
FIX_PATCHES := fix/rtl/lsu.patch
GRADE_FIX_PATCHES := $(sort $(wildcard grade/rtl/*.patch)) fix/rtl/lsu_150.patch
FIX_COMMON := fix/settings.tcl flow/settings.tcl flow/checks.tcl
FIX_TOOLS := fix/logic_patch.py fix/netsim.py

.PHONY: fix_sources fix_synth fix_patch fix_check fix_layout fix_changes fix
.SECONDEXPANSION:

fix_sources:
	@fix/sources.sh $(FIX_BUILD) $(FIX_PATCHES)
	@fix/sources.sh $(GRADE_FIX_BUILD) $(GRADE_FIX_PATCHES)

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

# THE GRADE'S ECO
# The same steps on the grade's release 1.1 layout, with its settings, constraints and repair hook. The grade's
# tracker takes the lowest free entry from a register and its region table the V4 enable, which the patch finds by
# name. The patch reads RTL signals of the released grade (the request port's acceptance, the R beat's entry and its
# decode) by their simulated values, from a netlist of the released grade RTL in Yosys's own cells. The grade's ECO
# is equivalent but does not close at 6.67 ns, so release 1.2 ships the grade's release 1.1 layout; these targets
# rebuild the best attempt, for its record, and make signoff does not run them.
GRADE_FIX_STATES := fix/states/grade.txt
GRADE_FIX_FLAGS := --grade --fast-allocation --single-as-needed --old-unless-needed --sweep-heads --layout-entry
GRADE_FIX_SETTINGS := $(GRADE_BUILD)/flow/settings.tcl
GRADE_SDC_BOTH := constraints/lsu_150_func.sdc constraints/lsu_150_shift.sdc
GRADE_FIX_REPAIR := tools/repair.tcl tools/repair_150.tcl
GRADE_FIX_COMMON := fix/settings.tcl $(GRADE_FIX_SETTINGS) flow/checks.tcl
GRADE_FIX_REFERENCE := $(GRADE_FIX_BUILD)/reference.json

.PHONY: fix_grade_synth fix_grade_patch fix_grade_layout fix_grade_check fix_grade_changes fix_grade

fix_grade_synth: fix_sources
	$(MAKE) BUILD=$(GRADE_FIX_BUILD) RTL_LIST=$(GRADE_FIX_BUILD)/rtl/lsu.f SDC_FUNC=constraints/lsu_150_func.sdc \
	    SYNTHESIZE="$(SYNTHESIZE_150)" SYNTH_SCRIPTS="tools/synth.tcl tools/synth_150.tcl" $(GRADE_FIX_BUILD)/synth.v

$(GRADE_FIX_BUILD)/stamps/%.sum: $$(GRADE_FIX_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(GRADE_FIX_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

GRADE_FIX_INPUTS_reference = fix/fix.mk fix/sources.sh $(GRADE_PATCHES_RELEASED) rtl/lsu.f $(shell cat rtl/lsu.f)
GRADE_FIX_INPUTS_patch = $(FIX_TOOLS) $(GRADE_FIX_STATES) $(GRADE_BUILD)/final.v $(GRADE_FIX_BUILD)/synth.v $(GRADE_FIX_REFERENCE)
GRADE_FIX_INPUTS_logic = fix/logic.tcl $(GRADE_FIX_COMMON) $(GRADE_SDC_BOTH) $(GRADE_FIX_BUILD)/logic_patch.tcl $(GRADE_BUILD)/final.odb
GRADE_FIX_INPUTS_route = fix/route.tcl $(GRADE_FIX_COMMON) $(GRADE_SDC_BOTH) $(GRADE_FIX_BUILD)/1_logic.odb
GRADE_FIX_INPUTS_repair = fix/repair.tcl $(GRADE_FIX_REPAIR) $(GRADE_FIX_COMMON) $(GRADE_SDC_BOTH) $(GRADE_FIX_BUILD)/2_route.odb
GRADE_FIX_INPUTS_repair_again = fix/repair_again.tcl fix/repair.tcl $(GRADE_FIX_REPAIR) $(GRADE_FIX_COMMON) $(GRADE_SDC_BOTH) $(GRADE_FIX_BUILD)/3_repair.odb
GRADE_FIX_INPUTS_final = fix/final.tcl $(GRADE_FIX_COMMON) $(GRADE_SDC_BOTH) $(GRADE_FIX_BUILD)/4_repair.odb

# The released grade RTL (the released RTL with grade/rtl's patches), flattened into Yosys's gates and registers.
GRADE_PATCHES_RELEASED = $(sort $(wildcard grade/rtl/*.patch))
$(GRADE_FIX_REFERENCE): $(GRADE_FIX_BUILD)/stamps/reference.sum
	fix/sources.sh $(GRADE_FIX_BUILD)/released $(GRADE_PATCHES_RELEASED)
	@mkdir -p $(GRADE_FIX_BUILD)/logs
	yosys -q -l $(GRADE_FIX_BUILD)/logs/reference.log -p "$(foreach lib,$(SLOW_LIBS),$(if $(findstring /RM_,$(lib)),read_liberty -lib $(lib);)) \
	    read_verilog -sv $$(tr '\n' ' ' < $(GRADE_FIX_BUILD)/released/rtl/lsu.f); hierarchy -top lsu; proc; flatten; opt -nodffe -nosdff; techmap; opt -nodffe -nosdff; \
	    write_json $@"

fix_grade_patch: $(GRADE_FIX_BUILD)/logic_patch.tcl
$(GRADE_FIX_BUILD)/logic_patch.tcl: $(GRADE_FIX_BUILD)/stamps/patch.sum
	@mkdir -p $(GRADE_FIX_BUILD)/logs
	python3 fix/logic_patch.py --layout $(GRADE_BUILD)/final.v --reference $(GRADE_FIX_REFERENCE) \
	    --target $(GRADE_FIX_BUILD)/synth.v $(addprefix --lib ,$(SLOW_LIBS)) $(GRADE_FIX_FLAGS) --state $(GRADE_FIX_STATES) \
	    --patch $@ --report $(GRADE_FIX_BUILD)/logic_patch.txt > $(GRADE_FIX_BUILD)/logs/logic_patch.log 2>&1 \
	    || { tail -20 $(GRADE_FIX_BUILD)/logs/logic_patch.log; exit 1; }
	@tail -1 $(GRADE_FIX_BUILD)/logs/logic_patch.log

define fix_grade_stage
$(GRADE_FIX_BUILD)/$(1).odb: $(GRADE_FIX_BUILD)/stamps/$(2).sum
	@mkdir -p $(GRADE_FIX_BUILD)/logs
	@echo "grade fix stage $(2)"
	@/usr/bin/time -f "grade fix stage $(2): %e s" env FLOW_BUILD=$(GRADE_FIX_BUILD) FIX_START=$(GRADE_BUILD) \
	    FIX_SETTINGS=$(GRADE_FIX_SETTINGS) $(PLACE_ROUTE) fix/$(2).tcl > $(GRADE_FIX_BUILD)/logs/$(2).log 2>&1 \
	    || { tail -20 $(GRADE_FIX_BUILD)/logs/$(2).log; exit 1; }
endef
$(eval $(call fix_grade_stage,1_logic,logic))
$(eval $(call fix_grade_stage,2_route,route))
$(eval $(call fix_grade_stage,3_repair,repair))
$(eval $(call fix_grade_stage,4_repair,repair_again))
$(eval $(call fix_grade_stage,final,final))

fix_grade_check: $(GRADE_FIX_BUILD)/final.odb
	python3 fix/cut_check.py --golden $(GRADE_FIX_BUILD)/synth.v --candidate $(GRADE_FIX_BUILD)/1_logic.v \
	    $(addprefix --lib ,$(SLOW_LIBS)) --work $(GRADE_FIX_BUILD)/cut_logic
	python3 fix/cut_check.py --golden $(GRADE_FIX_BUILD)/synth.v --candidate $(GRADE_FIX_BUILD)/final.v \
	    $(addprefix --lib ,$(SLOW_LIBS)) --work $(GRADE_FIX_BUILD)/cut_final
	python3 fix/cut_check.py --scan --golden $(GRADE_BUILD)/final.v --candidate $(GRADE_FIX_BUILD)/final.v \
	    $(addprefix --lib ,$(SLOW_LIBS)) --work $(GRADE_FIX_BUILD)/cut_scan

fix_grade_layout: $(GRADE_FIX_BUILD)/final.odb

$(GRADE_FIX_BUILD)/lsu.gds: $(GRADE_FIX_BUILD)/final.odb flow/gds.py
	klayout -zz -rd design=$(TOP) -rd def_file=$(GRADE_FIX_BUILD)/final.def -rd gds_out=$@ -rd tech_file=$(PLATFORM)/sg13g2.lyt \
	    -rd map_file=$(PLATFORM)/sg13g2.map -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	    -rd allow_empty='$(GDS_EMPTY)' -r flow/gds.py > $(GRADE_FIX_BUILD)/logs/gds.log 2>&1 || { tail -20 $(GRADE_FIX_BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(GRADE_FIX_BUILD)/logs/gds.log

# The grade's list, counted from its release 1.1 layout; committed as fix/changed_instances_150.txt.
GRADE_FIX_EMPTY_CLOCKS := $(GRADE_FIX_BUILD)/reports/no_port_registers.txt
$(GRADE_FIX_BUILD)/changed_instances.txt: $(GRADE_FIX_BUILD)/final.odb $(GRADE_BUILD)/final.odb eco/changed_instances.tcl
	@mkdir -p $(GRADE_FIX_BUILD)/reports && : > $(GRADE_FIX_EMPTY_CLOCKS)
	tclsh eco/changed_instances.tcl $(GRADE_BUILD)/final.def $(GRADE_FIX_BUILD)/final.def $(GRADE_FIX_EMPTY_CLOCKS) \
	    $(GRADE_FIX_EMPTY_CLOCKS) $@

fix_grade_changes: $(GRADE_FIX_BUILD)/changed_instances.txt
	tclsh eco/check_changes.tcl $(GRADE_FIX_BUILD)/changed_instances.txt

fix_grade: $(GRADE_FIX_BUILD)/lsu.gds fix_grade_changes fix_grade_check

# START LAYOUTS
# The release 1.1 final DEF files of the base and the grade, which the ECOs start from, must be the ones that release
# 1.1 signed off, byte for byte (their SHA-256 in fix/start_defs.sha256, as release 1.1 recorded them).
.PHONY: fix_start_defs
fix_start_defs: $(BUILD)/final.odb $(GRADE_BUILD)/final.odb
	sha256sum -c fix/start_defs.sha256

# FOUR-STATE RESET
# The reset check of the base, run on the 1.2 RTL and on its synthesis.
.PHONY: fix_reset_x
fix_reset_x: fix_sources
	$(MAKE) BUILD=$(FIX_BUILD) RTL_LIST=$(FIX_BUILD)/rtl/lsu.f $(FIX_BUILD)/synth.v
	scripts/reset_x.sh rtl $(FIX_BUILD)/rtl/lsu.f $(CHECKS)/reset_x_rtl_fix
	scripts/reset_x.sh netlist $(FIX_BUILD)/synth.v $(CHECKS)/reset_x_netlist_fix
