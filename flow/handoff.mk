# HAND-OFF VIEWS
# Each revision's build folder gets the views for chip integration in its handoff folder.
HANDOFF_BUILDS ?= $(SHIP_BUILD) build/lsu_eco
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SCRIPTS := $(FLOW_DIR)/settings.tcl flow/checks.tcl
HANDOFF_SDC_func := $(SDC_FUNC)
HANDOFF_SDC_shift := $(SDC_SHIFT)
# Limits that each configuration includes.
HANDOFF_LIMITS_lsu := signoff/lsu.limits.toml
HANDOFF_LIMITS_lsu_eco := signoff/lsu.limits.toml signoff/lsu_eco.limits.toml
HANDOFF_LIMITS_lsu_150 := signoff/lsu_150.limits.toml
HANDOFF_LIMITS_lsu_base := signoff/lsu.limits.toml
HANDOFF_LIMITS_lsu_base_status := signoff/lsu.limits.toml
HANDOFF_LIMITS_lsu_150_status := signoff/lsu_150.limits.toml
HANDOFF_LIMITS_lsu_150_fix := signoff/lsu_150.limits.toml

.PHONY: handoff

# Layout, netlists, the final stage's parasitics at each corner, constraints and limits of a build folder, then its
# abstract, pins and timing models.
define handoff_views
$(1)/handoff/lsu.odb: $(1)/final.odb
	@mkdir -p $$(@D)
	cp $(1)/final.odb $$@
$(1)/handoff/lsu.def: $(1)/final.odb
	@mkdir -p $$(@D)
	cp $(1)/final.def $$@
$(1)/handoff/lsu.v: $(1)/final.odb
	@mkdir -p $$(@D)
	cp $(1)/final.v $$@
$(1)/handoff/lsu_pg.v: $(1)/final.odb
	@mkdir -p $$(@D)
	cp $(1)/final_pg.v $$@
$(1)/handoff/lsu.gds: $(1)/lsu.gds
	@mkdir -p $$(@D)
	cp $(1)/lsu.gds $$@
$(1)/handoff/lsu_slow_1p08V_125C.spef: $(1)/final.odb
	@mkdir -p $$(@D)
	cp $(1)/final_slow.spef $$@
$(1)/handoff/lsu_typ_1p20V_25C.spef: $(1)/final.odb
	@mkdir -p $$(@D)
	cp $(1)/final.spef $$@
$(1)/handoff/lsu_fast_1p32V_m40C.spef: $(1)/final.odb
	@mkdir -p $$(@D)
	cp $(1)/final_fast.spef $$@
$(1)/handoff/%.limits.toml: signoff/%.limits.toml
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/handoff/lsu.lef: $(1)/final.odb $(FLOW_DIR)/handoff_lef.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(1)/logs
	@/usr/bin/time -f "handoff lef: %e s" env FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) \
	    $(PLACE_ROUTE) $(FLOW_DIR)/handoff_lef.tcl > $(1)/logs/handoff_lef.log 2>&1 || { tail -20 $(1)/logs/handoff_lef.log; exit 1; }
	@tail -2 $(1)/logs/handoff_lef.log

$(1)/handoff/lsu_pins.csv: $(1)/final.odb $(FLOW_DIR)/handoff_pins.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(1)/logs
	@env FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) \
	    $(PLACE_ROUTE) $(FLOW_DIR)/handoff_pins.tcl > $(1)/logs/handoff_pins.log 2>&1 || { tail -20 $(1)/logs/handoff_pins.log; exit 1; }
	@tail -1 $(1)/logs/handoff_pins.log

# Constraints for each mode and corner with the reference registers of that corner's extraction written out, so
# that they read without the sign-off environment.
$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),
$(1)/handoff/lsu_$(mode)_$(corner).sdc: $(1)/handoff/lsu_$(corner).spef $(HANDOFF_SDC_$(mode)) $(1)/final.odb $(FLOW_DIR)/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(1)/logs
	@env HANDOFF_CORNER=$(corner) HANDOFF_MODE=$(mode) FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) \
	    $(PLACE_ROUTE) $(FLOW_DIR)/handoff_sdc.tcl > $(1)/logs/handoff_sdc_$(mode)_$(corner).log 2>&1 \
	    || { tail -20 $(1)/logs/handoff_sdc_$(mode)_$(corner).log; exit 1; }
	@grep "^reference" $(1)/logs/handoff_sdc_$(mode)_$(corner).log
))

# The timing models are written without the driving cell, which would otherwise count in every arc.
$(1)/handoff_func.sdc: $(HANDOFF_SDC_func)
	sed '/^set_driving_cell/d' $$< > $$@
$(1)/handoff_shift.sdc: $(HANDOFF_SDC_shift)
	sed '/^set_driving_cell/d' $$< > $$@

$(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),
$(1)/handoff/$(if $(filter shift,$(mode)),lsu_shift_,lsu_)$(corner).lib: $(1)/handoff/lsu_$(corner).spef $(1)/handoff_$(mode).sdc $(1)/final.odb $(FLOW_DIR)/handoff_liberty.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(1)/logs
	@/usr/bin/time -f "handoff liberty $(mode) $(corner): %e s" env HANDOFF_CORNER=$(corner) HANDOFF_MODE=$(mode) \
	    FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) $(PLACE_ROUTE) $(FLOW_DIR)/handoff_liberty.tcl > $(1)/logs/handoff_liberty_$(mode)_$(corner).log 2>&1 \
	    || { tail -20 $(1)/logs/handoff_liberty_$(mode)_$(corner).log; exit 1; }
	@tail -1 $(1)/logs/handoff_liberty_$(mode)_$(corner).log
))

handoff: $(addprefix $(1)/handoff/,lsu.odb lsu.def lsu.gds lsu.v lsu_pg.v lsu.lef lsu_pins.csv) \
    $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(1)/handoff/,lsu_$(corner).lib lsu_shift_$(corner).lib \
        lsu_$(corner).spef lsu_func_$(corner).sdc lsu_shift_$(corner).sdc)) \
    $(patsubst signoff/%,$(1)/handoff/%,$(HANDOFF_LIMITS_$(notdir $(1))))
endef
$(foreach build,$(HANDOFF_BUILDS),$(eval $(call handoff_views,$(build))))
