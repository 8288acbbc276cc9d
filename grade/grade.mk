# SPEED GRADE
# The 150 MHz grade of the base revision in its own build folder. Its stage scripts are copies of the flow's that
# read the grade's settings, and its RTL is a copy of the released RTL with the grade's patches applied, so that the
# files of the 137 MHz revisions stay as released. Each target runs the base's rule of the same name there.
GRADE_BUILD ?= build/lsu_150
GRADE_CONFIG := signoff/lsu_150.toml
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) FLOW_DIR=$(GRADE_BUILD)/flow RTL_LIST=$(GRADE_BUILD)/rtl/lsu.f \
    SDC_FUNC=constraints/lsu_150_func.sdc SDC_SHIFT=constraints/lsu_150_shift.sdc CONFIG=$(GRADE_CONFIG) \
    HANDOFF_BUILDS=$(GRADE_BUILD)

.PHONY: grade_sources grade_synth grade_place grade_clock_tree grade_repair_tree grade_route_global grade_route grade_final grade_gds grade_early grade_check

grade_sources:
	@grade/sources.sh $(GRADE_BUILD)

grade_synth grade_place grade_clock_tree grade_repair_tree grade_route_global grade_route grade_final grade_gds grade_early grade_check: grade_%: grade_sources
	$(GRADE_MAKE) $*
