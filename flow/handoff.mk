# HAND-OFF VIEWS
# Each revision's build folder gets the views for chip integration in its handoff folder.
HANDOFF_BUILDS ?= $(BUILD) build/lsu_eco
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SCRIPTS := flow/settings.tcl flow/checks.tcl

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
$(1)/handoff/%.sdc: constraints/%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
$(1)/handoff/%.limits.toml: signoff/%.limits.toml
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/handoff/lsu.lef: $(1)/final.odb flow/handoff_lef.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(1)/logs
	@/usr/bin/time -f "handoff lef: %e s" env FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) \
	    $(PLACE_ROUTE) flow/handoff_lef.tcl > $(1)/logs/handoff_lef.log 2>&1 || { tail -20 $(1)/logs/handoff_lef.log; exit 1; }
	@tail -2 $(1)/logs/handoff_lef.log

$(1)/handoff/lsu_pins.csv: $(1)/final.odb flow/handoff_pins.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(1)/logs
	@env FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) \
	    $(PLACE_ROUTE) flow/handoff_pins.tcl > $(1)/logs/handoff_pins.log 2>&1 || { tail -20 $(1)/logs/handoff_pins.log; exit 1; }
	@tail -1 $(1)/logs/handoff_pins.log

# The timing models are written without the driving cell, which would otherwise count in every arc.
$(1)/handoff_func.sdc: constraints/lsu_func.sdc
	sed '/^set_driving_cell/d' $$< > $$@

$(1)/handoff/lsu_%.lib: $(1)/handoff/lsu_%.spef $(1)/handoff_func.sdc $(1)/final.odb flow/handoff_liberty.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(1)/logs
	@/usr/bin/time -f "handoff liberty $$*: %e s" env HANDOFF_CORNER=$$* FLOW_BUILD=$(1) FLOW_THREADS=$(THREADS) \
	    $(PLACE_ROUTE) flow/handoff_liberty.tcl > $(1)/logs/handoff_liberty_$$*.log 2>&1 \
	    || { tail -20 $(1)/logs/handoff_liberty_$$*.log; exit 1; }
	@tail -1 $(1)/logs/handoff_liberty_$$*.log

handoff: $(addprefix $(1)/handoff/,lsu.odb lsu.def lsu.gds lsu.v lsu_pg.v lsu.lef lsu_pins.csv lsu_func.sdc lsu_shift.sdc) \
    $(foreach corner,$(HANDOFF_CORNERS),$(1)/handoff/lsu_$(corner).lib $(1)/handoff/lsu_$(corner).spef) \
    $(patsubst signoff/%,$(1)/handoff/%,$(sort signoff/lsu.limits.toml $(wildcard signoff/$(notdir $(1)).limits.toml)))
endef
$(foreach build,$(HANDOFF_BUILDS),$(eval $(call handoff_views,$(build))))
