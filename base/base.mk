# BASE, RELEASE 1.4
# The base laid out again from synthesis of its 1.2 RTL, in a build folder of its own. Its stage scripts are copies
# of the flow's that read the base's settings (base/settings.tcl) and hooks (base/flow), and its RTL is a copy of the
# released RTL with the 1.2 patch and the base's patches (base/rtl) applied, so that `rtl/` and `flow/`, which the
# grade builds from, stay as released. Each target runs the base's rule of the same name there.
#   BASE_BUILD     build folder
#   BASE_PATCHES   patches in place of the 1.2 patch and every patch of base/rtl
#   BASE_EFFORT    high (the base's synthesis of release 1.4) or medium (the flow's)
#   BASE_RECOVERY  off: no power recovery after routing
#   BASE_SEED      synthesis seed
BASE_BUILD ?= build/lsu_base
BASE_EFFORT ?= high
BASE_SEED ?= 0
BASE_SYNTHESIZE = $(if $(filter medium,$(BASE_EFFORT)),$(SYNTHESIZE),$(SYNTHESIZE_BASE))
BASE_SYNTH_SCRIPTS = tools/synth.tcl $(if $(filter medium,$(BASE_EFFORT)),,$(SYNTH_BASE_SCRIPT) $(BASE_BUILD)/flow/synth_seed.tcl)
BASE_MAKE = $(MAKE) BUILD=$(BASE_BUILD) FLOW_DIR=$(BASE_BUILD)/flow RTL_LIST=$(BASE_BUILD)/rtl/lsu.f \
    SYNTHESIZE="$(BASE_SYNTHESIZE)" SYNTH_SCRIPTS="$(BASE_SYNTH_SCRIPTS)" REPAIR_SCRIPTS="tools/repair.tcl $(REPAIR_BASE_SCRIPT)" \
    FLOORPLAN_CHECK=$(BASE_BUILD)/flow/check_floorplan.tcl

BASE_TARGETS := base_synth base_scan_stitch base_place base_clock_tree base_repair_tree base_route_global base_route base_final \
	base_gds base_early base_check base_equiv base_scan_shift base_check_cases base_reset_x
.PHONY: base_sources $(BASE_TARGETS)

base_sources:
	@BASE_PATCHES="$(BASE_PATCHES)" BASE_RECOVERY="$(BASE_RECOVERY)" BASE_SEED="$(BASE_SEED)" base/sources.sh $(BASE_BUILD)

$(BASE_TARGETS): base_%: base_sources
	$(BASE_MAKE) $*
