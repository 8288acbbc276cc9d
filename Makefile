TOP := lsu
BUILD := build/lsu
RTL := $(shell cat rtl/lsu.f)
CONFIG := signoff/lsu.toml
export FLOW_BUILD := $(BUILD)

include tools/tools.mk
-include model/model.mk
include scripts/checks.mk

.PHONY: all synth floorplan pins scan pdn place_global scan_stitch place image equiv early check ci ci-flow clean FORCE
.SECONDEXPANSION:

all: place

# STAMPS
# A stage reruns when the content of its inputs changes: each stamp holds their hashes and is rewritten only on a change.
$(BUILD)/stamps/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := flow/settings.tcl flow/checks.tcl
INPUTS_synth := tools/synth.tcl constraints/lsu_func.sdc rtl/lsu.f $(RTL)
INPUTS_floorplan := flow/floorplan.tcl $(FLOW_COMMON) $(BUILD)/synth.v
INPUTS_pins := flow/pins.tcl $(FLOW_COMMON) constraints/lsu_func.sdc $(BUILD)/1_floorplan.odb
INPUTS_scan_swap := flow/scan_swap.tcl $(FLOW_COMMON) $(BUILD)/2_pins.odb
INPUTS_pdn := flow/pdn.tcl $(FLOW_COMMON) $(BUILD)/3_scan_swap.odb
INPUTS_place_global := flow/place_global.tcl $(FLOW_COMMON) constraints/lsu_func.sdc $(BUILD)/4_pdn.odb
INPUTS_scan_stitch := flow/scan_stitch.tcl $(FLOW_COMMON) constraints/lsu_func.sdc $(BUILD)/5_place_global.odb
INPUTS_place_detail := flow/place_detail.tcl $(FLOW_COMMON) constraints/lsu_func.sdc $(BUILD)/6_scan_stitch.odb

# SYNTHESIS
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/stamps/synth.sum
	@mkdir -p $(BUILD)/logs
	$(SYNTHESIZE) $(BUILD) rtl/lsu.f constraints/lsu_func.sdc $(THREADS) > $(BUILD)/logs/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area" $(BUILD)/logs/synth.log

# LAYOUT STAGES
define stage
$(BUILD)/$(1).odb: $(BUILD)/stamps/$(2).sum
	@mkdir -p $(BUILD)/logs
	@echo "stage $(2)"
	@/usr/bin/time -f "stage $(2): %e s" $(PLACE_ROUTE) flow/$(2).tcl > $(BUILD)/logs/$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }
endef
$(eval $(call stage,1_floorplan,floorplan))
$(eval $(call stage,2_pins,pins))
$(eval $(call stage,3_scan_swap,scan_swap))
$(eval $(call stage,4_pdn,pdn))
$(eval $(call stage,5_place_global,place_global))
$(eval $(call stage,6_scan_stitch,scan_stitch))
$(eval $(call stage,7_place_detail,place_detail))

floorplan: $(BUILD)/1_floorplan.odb
pins: $(BUILD)/2_pins.odb
scan: $(BUILD)/3_scan_swap.odb
pdn: $(BUILD)/4_pdn.odb
place_global: $(BUILD)/5_place_global.odb
scan_stitch: $(BUILD)/6_scan_stitch.odb
place: $(BUILD)/7_place_detail.odb

# PICTURE
image: doc/layout_placed.png
# Cells vanish from a picture narrower than about 1,500 pixels, so it is drawn wide and shrunk.
doc/layout_placed.png: $(BUILD)/7_place_detail.odb flow/image.tcl
	IMAGE_DEF=$(BUILD)/7_place_detail.def IMAGE_PNG=$(BUILD)/reports/place_full.png IMAGE_WIDTH=1600 \
	    $(IMAGE) flow/image.tcl > $(BUILD)/logs/image.log 2>&1
	IMAGE_DEF=$(BUILD)/7_place_detail.def IMAGE_PNG=$(BUILD)/reports/place_rudy.png IMAGE_WIDTH=1600 IMAGE_RUDY=1 \
	    $(IMAGE) flow/image.tcl >> $(BUILD)/logs/image.log 2>&1
	convert $(BUILD)/reports/place_full.png -resize 1000x -colors 64 $@

# CHECKS
equiv: $(BUILD)/equiv/pass

early: $(BUILD)/6_scan_stitch.odb
	signoff run $(CONFIG) --early $(BUILD)/6_scan_stitch.def

check: $(BUILD)/7_place_detail.odb
	$(PLACE_ROUTE) scripts/check_floorplan.tcl

# CI
# Sign-off's own early checks, the flow through scan stitching with its stage checks, equivalence of that netlist with
# the RTL, the constraints on the stitched layout, and the floorplan targets on the detailed placement.
ci:
	signoff run $(CONFIG) --only lock,design,bench
	$(MAKE) scan_stitch
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) check

clean:
	rm -rf $(BUILD)

FORCE:
