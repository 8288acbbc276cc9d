# RESET-STATUS ECO
# The fabric side's synchronizer of the core reset status has no reset (status/rtl/lsu.patch). The base and the
# 150 MHz grade take the change on their routed final databases, each in a build folder of its own that also holds
# the mended RTL and the start's synthesized netlist with the same tie-off, which sign-off reads as files.synth. The
# ECO revision's pin move starts from the mended base. The start layouts rebuild as before in build/lsu_base and
# build/lsu_150.
STATUS_BASE_BUILD ?= build/lsu_base_status
STATUS_GRADE_BUILD ?= build/lsu_150_status
STATUS_PATCH := status/rtl/lsu.patch
STATUS_BASE_PATCHES := fix/rtl/lsu.patch $(sort $(wildcard base/rtl/*.patch)) $(STATUS_PATCH)
STATUS_GRADE_PATCHES := $(GRADE_PATCHES) $(STATUS_PATCH)
STATUS_COMMON := status/settings.tcl flow/settings.tcl flow/checks.tcl
STATUS_BASE_MAKE = $(MAKE) BASE_BUILD=$(STATUS_BASE_BUILD) BASE_PATCHES="$(STATUS_BASE_PATCHES)"
STATUS_GRADE_MAKE = $(MAKE) GRADE_BUILD=$(STATUS_GRADE_BUILD) GRADE_PATCHES="$(STATUS_GRADE_PATCHES)"

.PHONY: status_base_sources status_grade_sources status_base status_grade status_base_equiv status_grade_equiv \
	status_base_reset_x status_changes

# MENDED RTL
# The sources target also writes the configuration's stage scripts and settings into the folder.
status_base_sources:
	$(STATUS_BASE_MAKE) base_sources

status_grade_sources:
	$(STATUS_GRADE_MAKE) grade_sources

# STAGES
# status_eco BUILD START SOURCES SDC...: tie-off and incremental global route, detailed route and fill, final views.
# A stage reruns when the content of its inputs changes. The rules stand only in the make that the project's root
# starts, because each configuration's own make has stage rules of the same targets.
define status_eco
$(1)/flow/settings.tcl: $(3)
$(1)/synth.v: $(2)/synth.v status/synth.tcl status/tie_off.tcl $(3)
	tclsh status/synth.tcl $(2)/synth.v $$@
$(1)/stamps/status_tie.sum: status/tie.tcl $(STATUS_COMMON) status/tie_off.tcl $(1)/flow/settings.tcl $(4) $(2)/final.odb FORCE
$(1)/stamps/status_route.sum: status/route.tcl $(STATUS_COMMON) $(1)/flow/settings.tcl $(4) $(1)/1_tie.odb FORCE
$(1)/stamps/status_final.sum: status/final.tcl $(STATUS_COMMON) $(1)/flow/settings.tcl $(4) $(1)/2_route.odb FORCE
$(1)/stamps/status_%.sum:
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(1)/1_tie.odb: $(1)/stamps/status_tie.sum
	$$(call status_stage,$(1),$(2),tie)
$(1)/2_route.odb: $(1)/stamps/status_route.sum
	$$(call status_stage,$(1),$(2),route)
$(1)/final.odb: $(1)/stamps/status_final.sum
	$$(call status_stage,$(1),$(2),final)
$(1)/lsu.gds: $(1)/final.odb flow/gds.py
	klayout -zz -rd design=$$(TOP) -rd def_file=$(1)/final.def -rd gds_out=$$@ -rd tech_file=$$(PLATFORM)/sg13g2.lyt \
	    -rd map_file=$$(PLATFORM)/sg13g2.map -rd lef_files="$$(GDS_LEFS)" -rd cell_gds="$$(GDS_CELLS)" \
	    -rd allow_empty='$$(GDS_EMPTY)' -r flow/gds.py > $(1)/logs/gds.log 2>&1 || { tail -20 $(1)/logs/gds.log; exit 1; }
	@tail -1 $(1)/logs/gds.log
$(1)/changed_instances.txt: $(1)/final.odb $(2)/final.odb eco/changed_instances.tcl
	@mkdir -p $(1)/reports && : > $(1)/reports/no_port_registers.txt
	tclsh eco/changed_instances.tcl $(2)/final.def $(1)/final.def $(1)/reports/no_port_registers.txt \
	    $(1)/reports/no_port_registers.txt $$@ > /dev/null
endef
define status_stage
@mkdir -p $(1)/logs
@echo "status stage $(3) in $(1)"
@/usr/bin/time -f "status stage $(3): %e s" env FLOW_BUILD=$(1) STATUS_START=$(2) STATUS_SETTINGS=$(1)/flow/settings.tcl \
	    $(PLACE_ROUTE) status/$(3).tcl > $(1)/logs/status_$(3).log 2>&1 || { tail -20 $(1)/logs/status_$(3).log; exit 1; }
endef
ifeq ($(origin BUILD),file)
$(eval $(call status_eco,$(STATUS_BASE_BUILD),$(BASE_BUILD),status_base_sources,constraints/lsu_func.sdc constraints/lsu_shift.sdc))
$(eval $(call status_eco,$(STATUS_GRADE_BUILD),$(GRADE_BUILD),status_grade_sources,constraints/lsu_150_func.sdc constraints/lsu_150_shift.sdc))
$(BASE_BUILD)/synth.v: base_synth
$(BASE_BUILD)/final.odb: base_final
$(GRADE_BUILD)/synth.v: grade_synth
$(GRADE_BUILD)/final.odb: grade_final
endif

status_base: $(STATUS_BASE_BUILD)/synth.v $(STATUS_BASE_BUILD)/lsu.gds $(STATUS_BASE_BUILD)/changed_instances.txt
status_grade: $(STATUS_GRADE_BUILD)/synth.v $(STATUS_GRADE_BUILD)/lsu.gds $(STATUS_GRADE_BUILD)/changed_instances.txt

# Counts of the change list of each configuration against its start layout.
status_changes: $(STATUS_BASE_BUILD)/changed_instances.txt $(STATUS_GRADE_BUILD)/changed_instances.txt
	@for list in $^; do echo "$$list:"; grep -E "^(added|removed|resized|moved|reclocked) " $$list; \
	    grep -E "^(base_instances|counted_instances) " $$list; done

# EQUIVALENCE
# The final netlist of each mended layout against its mended RTL, with scan enable held low and the hints of the
# start's synthesis.
status_base_equiv: $(STATUS_BASE_BUILD)/final.odb
	$(STATUS_BASE_MAKE) base_equiv EQUIV_NETLIST=$(STATUS_BASE_BUILD)/final.v EQUIV_HINTS_FROM=$(BASE_BUILD)

status_grade_equiv: $(STATUS_GRADE_BUILD)/final.odb
	$(STATUS_GRADE_MAKE) grade_equiv EQUIV_NETLIST=$(STATUS_GRADE_BUILD)/final.v EQUIV_HINTS_FROM=$(GRADE_BUILD)

# FOUR-STATE RESET
# The reset check of the base, on the mended RTL and on the netlist that sign-off reads as files.synth.
status_base_reset_x: $(STATUS_BASE_BUILD)/synth.v
	scripts/reset_x.sh rtl $(STATUS_BASE_BUILD)/rtl/lsu.f $(CHECKS)/reset_x_rtl_status
	scripts/reset_x.sh netlist $(STATUS_BASE_BUILD)/synth.v $(CHECKS)/reset_x_netlist_status
