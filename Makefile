TOP := lsu
BUILD := build/lsu
FLOW_DIR := flow
SDC_FUNC := constraints/lsu_func.sdc
SDC_SHIFT := constraints/lsu_shift.sdc
RTL_LIST := rtl/lsu.f
RTL := $(shell cat $(RTL_LIST))
CONFIG := signoff/lsu.toml
ECO_CONFIG := signoff/lsu_eco.toml
export FLOW_BUILD := $(BUILD)
# The base ships its own layout of its 1.2 RTL with the 1.4 patches, made from synthesis in the base's build folder,
# and the 150 MHz grade its own layout of its 1.2 RTL (release 1.3). Each takes the reset-status ECO in a folder of
# its own, which is what ships: the hand-off views and the checks of the shipped layouts read those folders.
SHIP_BUILD := build/lsu_base_status
GRADE_SHIP_BUILD := build/lsu_150_status

include tools/tools.mk
-include model/model.mk
include scripts/checks.mk
include eco/eco.mk
include flow/handoff.mk
include scripts/abstract.mk
include scripts/antenna.mk
include grade/grade.mk
include base/base.mk
include base/proof/proof.mk
include scripts/tracker_x.mk
include fix/fix.mk
include status/status.mk

.PHONY: all synth floorplan pins scan pdn place_global scan_stitch place clock_tree repair_tree route_global route route_repair final gds \
	image equiv early check clock_check eco_clock_check insertion_delay eco_insertion_delay signoff ci clean FORCE
.SECONDEXPANSION:

all: base_final

# STAMPS
# A stage reruns when the content of its inputs changes: each stamp holds their hashes and is rewritten only on a change.
$(BUILD)/stamps/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FLOW_COMMON := $(FLOW_DIR)/settings.tcl flow/checks.tcl
SYNTH_SCRIPTS := tools/synth.tcl
FLOORPLAN_CHECK := scripts/check_floorplan.tcl
REPAIR_SCRIPTS := tools/repair.tcl
INPUTS_synth := $(SYNTH_SCRIPTS) $(SDC_FUNC) $(RTL_LIST) $(RTL)
INPUTS_floorplan := $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON) $(BUILD)/synth.v
INPUTS_pins := $(FLOW_DIR)/pins.tcl $(FLOW_COMMON) $(SDC_FUNC) $(BUILD)/1_floorplan.odb
INPUTS_scan_swap := $(FLOW_DIR)/scan_swap.tcl $(FLOW_COMMON) $(BUILD)/2_pins.odb
INPUTS_pdn := $(FLOW_DIR)/pdn.tcl $(FLOW_COMMON) $(BUILD)/3_scan_swap.odb
INPUTS_place_global := $(FLOW_DIR)/place_global.tcl flow/trees.tcl $(FLOW_COMMON) $(SDC_FUNC) $(BUILD)/4_pdn.odb
INPUTS_scan_stitch := $(FLOW_DIR)/scan_stitch.tcl $(FLOW_COMMON) $(SDC_FUNC) $(BUILD)/5_place_global.odb
INPUTS_place_detail := $(FLOW_DIR)/place_detail.tcl $(FLOW_COMMON) $(SDC_FUNC) $(BUILD)/6_scan_stitch.odb
SDC_BOTH := $(SDC_FUNC) $(SDC_SHIFT)
INPUTS_clock_tree := $(FLOW_DIR)/clock_tree.tcl $(FLOW_COMMON) $(SDC_FUNC) $(BUILD)/7_place_detail.odb
INPUTS_repair_tree := $(FLOW_DIR)/repair_tree.tcl $(REPAIR_SCRIPTS) $(FLOW_COMMON) $(SDC_BOTH) $(BUILD)/8_clock_tree.odb
INPUTS_route_global := $(FLOW_DIR)/route_global.tcl $(REPAIR_SCRIPTS) $(FLOW_COMMON) $(SDC_BOTH) $(BUILD)/9_repair_tree.odb
INPUTS_route_detail := $(FLOW_DIR)/route_detail.tcl $(FLOW_COMMON) $(SDC_BOTH) $(BUILD)/10_route_global.odb
INPUTS_route_repair := $(FLOW_DIR)/route_repair.tcl $(REPAIR_SCRIPTS) $(FLOW_COMMON) $(SDC_BOTH) $(BUILD)/11_route_detail.odb
INPUTS_final := $(FLOW_DIR)/final.tcl $(FLOW_COMMON) $(SDC_BOTH) $(BUILD)/12_route_repair.odb

# SYNTHESIS
synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(BUILD)/stamps/synth.sum
	@mkdir -p $(BUILD)/logs
	$(SYNTHESIZE) $(BUILD) $(RTL_LIST) $(SDC_FUNC) $(THREADS) > $(BUILD)/logs/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area" $(BUILD)/logs/synth.log

# LAYOUT STAGES
define stage
$(BUILD)/$(1).odb: $(BUILD)/stamps/$(2).sum
	@mkdir -p $(BUILD)/logs
	@echo "stage $(2)"
	@/usr/bin/time -f "stage $(2): %e s" $(PLACE_ROUTE) $(FLOW_DIR)/$(2).tcl > $(BUILD)/logs/$(2).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }
endef
$(eval $(call stage,1_floorplan,floorplan))
$(eval $(call stage,2_pins,pins))
$(eval $(call stage,3_scan_swap,scan_swap))
$(eval $(call stage,4_pdn,pdn))
$(eval $(call stage,5_place_global,place_global))
$(eval $(call stage,6_scan_stitch,scan_stitch))
$(eval $(call stage,7_place_detail,place_detail))
$(eval $(call stage,8_clock_tree,clock_tree))
$(eval $(call stage,9_repair_tree,repair_tree))
$(eval $(call stage,10_route_global,route_global))
$(eval $(call stage,11_route_detail,route_detail))
$(eval $(call stage,12_route_repair,route_repair))
$(eval $(call stage,final,final))

floorplan: $(BUILD)/1_floorplan.odb
pins: $(BUILD)/2_pins.odb
scan: $(BUILD)/3_scan_swap.odb
pdn: $(BUILD)/4_pdn.odb
place_global: $(BUILD)/5_place_global.odb
scan_stitch: $(BUILD)/6_scan_stitch.odb
place: $(BUILD)/7_place_detail.odb
clock_tree: $(BUILD)/8_clock_tree.odb
repair_tree: $(BUILD)/9_repair_tree.odb
route_global: $(BUILD)/10_route_global.odb
route: $(BUILD)/11_route_detail.odb
route_repair: $(BUILD)/12_route_repair.odb
final: $(BUILD)/final.odb

# GDS
# The routed DEF takes the kit's cell and SRAM layouts; pins keep their pin datatype and labels.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAMS),$(SRAM_KIT)/lef/$(m).lef)
GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(SRAM_KIT)/gds/$(m).gds)
# The SRAM layouts hold a few empty bit-cell placeholders.
GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

gds: $(BUILD)/lsu.gds
$(BUILD)/lsu.gds: $(BUILD)/final.odb flow/gds.py
	klayout -zz -rd design=$(TOP) -rd def_file=$(BUILD)/final.def -rd gds_out=$@ -rd tech_file=$(PLATFORM)/sg13g2.lyt \
	    -rd map_file=$(PLATFORM)/sg13g2.map -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	    -rd allow_empty='$(GDS_EMPTY)' -r flow/gds.py > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD)/logs/gds.log

# PICTURE
image: doc/layout_floorplan.png doc/layout_placed.png doc/layout_routed.png doc/layout_eco_routed.png
# The floorplan from the routed layout's shapes and placement density, labelled and drawn without signal wiring.
doc/layout_floorplan.png: $(SHIP_BUILD)/final.odb flow/image_floorplan.tcl flow/image_labels.py
	mkdir -p build/image
	IMAGE_DEF=$(SHIP_BUILD)/final.def IMAGE_DIR=build/image $(IMAGE) flow/image_floorplan.tcl > build/image/floorplan.log 2>&1 \
	    || { tail -20 build/image/floorplan.log; exit 1; }
	python3 flow/image_labels.py build/image $@

# Cells vanish from a picture narrower than about 1,500 pixels, so it is drawn wide and shrunk.
doc/layout_placed.png: $(SHIP_BUILD)/7_place_detail.odb flow/image.tcl
	IMAGE_DEF=$(SHIP_BUILD)/7_place_detail.def IMAGE_PNG=$(SHIP_BUILD)/reports/place_full.png IMAGE_WIDTH=1600 \
	    $(IMAGE) flow/image.tcl > $(SHIP_BUILD)/logs/image.log 2>&1
	IMAGE_DEF=$(SHIP_BUILD)/7_place_detail.def IMAGE_PNG=$(SHIP_BUILD)/reports/place_rudy.png IMAGE_WIDTH=1600 IMAGE_RUDY=1 \
	    $(IMAGE) flow/image.tcl >> $(SHIP_BUILD)/logs/image.log 2>&1
	convert $(SHIP_BUILD)/reports/place_full.png -resize 1000x -colors 64 $@
# The shipped base.
doc/layout_routed.png: $(SHIP_BUILD)/final.odb flow/image.tcl
	IMAGE_DEF=$(SHIP_BUILD)/final.def IMAGE_PNG=$(SHIP_BUILD)/reports/routed_full.png IMAGE_WIDTH=1600 IMAGE_ROUTES=1 \
	    $(IMAGE) flow/image.tcl > $(SHIP_BUILD)/logs/image_routed.log 2>&1
	convert $(SHIP_BUILD)/reports/routed_full.png -resize 1000x -colors 64 $@

doc/layout_eco_routed.png: $(ECO_BUILD)/final.odb flow/image.tcl
	IMAGE_DEF=$(ECO_BUILD)/final.def IMAGE_PNG=$(ECO_BUILD)/reports/routed_full.png IMAGE_WIDTH=1600 IMAGE_ROUTES=1 \
	    $(IMAGE) flow/image.tcl > $(ECO_BUILD)/logs/image_routed.log 2>&1
	convert $(ECO_BUILD)/reports/routed_full.png -resize 1000x -colors 64 $@

# CHECKS
equiv: $(BUILD)/equiv/pass

early: $(BUILD)/6_scan_stitch.odb
	signoff run $(CONFIG) --early $(BUILD)/6_scan_stitch.def

check: $(BUILD)/7_place_detail.odb
	$(PLACE_ROUTE) $(FLOORPLAN_CHECK)

clock_check: $(SHIP_BUILD)/final.odb
	env FLOW_BUILD=$(SHIP_BUILD) $(PLACE_ROUTE) scripts/clock_report.tcl > $(SHIP_BUILD)/logs/clock_report.log 2>&1; status=$$?; \
	    sed -n '/^clock clk_core/,$$p' $(SHIP_BUILD)/logs/clock_report.log; exit $$status

# Mean, least and greatest clock arrival at the registers of each clock and corner, for the integration notes.
insertion_delay: $(SHIP_BUILD)/final.odb
	env FLOW_BUILD=$(SHIP_BUILD) $(PLACE_ROUTE) scripts/insertion_delay.tcl > $(SHIP_BUILD)/logs/insertion_delay.log 2>&1 \
	    || { tail -20 $(SHIP_BUILD)/logs/insertion_delay.log; exit 1; }
	@sed -n '/^clock  *corner/,$$p' $(SHIP_BUILD)/logs/insertion_delay.log

eco_insertion_delay: $(ECO_BUILD)/final.odb
	env FLOW_BUILD=$(ECO_BUILD) $(PLACE_ROUTE) scripts/insertion_delay.tcl > $(ECO_BUILD)/logs/insertion_delay.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/logs/insertion_delay.log; exit 1; }
	@sed -n '/^clock  *corner/,$$p' $(ECO_BUILD)/logs/insertion_delay.log

eco_clock_check: $(ECO_BUILD)/final.odb
	env FLOW_BUILD=$(ECO_BUILD) $(PLACE_ROUTE) scripts/clock_report.tcl > $(ECO_BUILD)/logs/clock_report.log 2>&1; status=$$?; \
	    sed -n '/^clock clk_core/,$$p' $(ECO_BUILD)/logs/clock_report.log; exit $$status

# SIGN-OFF
# The base's layout from its synthesis (release 1.4) and the ECO revision's pin move on it, with its change list; the
# grade's layout from its synthesis (release 1.3), compared with its run of record; the hand-off views of the three
# shipped layouts and their checks, and the project's own checks. Every step runs even when one before it fails, and
# the target fails if any did. Then sign-off: the base and ECO runs side by side, a minute apart so that their
# records are not written at once, and the grade's after both, beside the RTL proofs of the base and the grade, the
# tracker simulation and the strict antenna deck, which runs on the three shipped GDS and then on its bad input, one
# at a time. Each run keeps its log in its build folder. A sign-off run holds up to 10 GB and its DRC about 15 GB
# more in parallel decks, so three at once took the machine past its 47 GB. SIGNOFF_ARGS=--record renews
# runs/signoff.csv; --release runs the release bars.
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) status_base
	status=0; \
	$(MAKE) status_grade || status=1; \
	$(MAKE) grade_def || status=1; \
	$(MAKE) status_changes || status=1; \
	$(MAKE) status_base_equiv || status=1; \
	$(MAKE) status_grade_equiv || status=1; \
	$(MAKE) eco || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff_sdc_check || status=1; \
	$(MAKE) handoff_sdc_cases || status=1; \
	$(MAKE) view_check || status=1; \
	$(MAKE) view_cases || status=1; \
	$(MAKE) abstract_check || status=1; \
	$(MAKE) abstract_cases || status=1; \
	$(MAKE) base_check || status=1; \
	$(MAKE) clock_check || status=1; \
	$(MAKE) eco_clock_check || status=1; \
	$(MAKE) base_scan_shift SCAN_NETLIST=$(SHIP_BUILD)/final.v || status=1; \
	$(MAKE) base_scan_shift SCAN_NETLIST=$(ECO_BUILD)/final.v || status=1; \
	$(MAKE) status_base_reset_x || status=1; \
	$(MAKE) grade_views || status=1; \
	signoff run $(CONFIG) $(SIGNOFF_ARGS) > $(SHIP_BUILD)/logs/signoff.log 2>&1 & base=$$!; \
	sleep 60; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_ARGS) > $(ECO_BUILD)/logs/signoff.log 2>&1 || status=1; \
	wait $$base || status=1; \
	{ proofs=0; for target in base_proofs tracker_x tracker_x_cases grade_proof grade_restructure grade_restructure_cases \
	    grade_input_proof grade_allocation_proof grade_recovery_proofs; do \
	    $(MAKE) $$target || proofs=1; done; exit $$proofs; } > $(GRADE_BUILD)/logs/proofs.log 2>&1 & proofs=$$!; \
	{ strict=0; $(MAKE) antenna_strict ANTENNA_SERIAL=1 || strict=1; $(MAKE) antenna_cases || strict=1; exit $$strict; } \
	    > $(SHIP_BUILD)/logs/antenna.log 2>&1 & antenna=$$!; \
	signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) > $(GRADE_SHIP_BUILD)/logs/signoff.log 2>&1 || status=1; \
	wait $$antenna || status=1; \
	wait $$proofs || status=1; \
	grep -hE "^(proof|restructure|allocation proof|rob flags proof|shadow write proof|id decode proof|tracker x|case )" \
	    $(GRADE_BUILD)/logs/proofs.log; \
	grep -hE "^antenna" $(SHIP_BUILD)/logs/antenna.log; \
	grep -E "^(PASS|FAIL|ERROR|N/A|SIGNOFF|figures)|^ +(fail|error)" $(SHIP_BUILD)/logs/signoff.log $(ECO_BUILD)/logs/signoff.log \
	    $(GRADE_SHIP_BUILD)/logs/signoff.log; \
	exit $$status

# CI
# The testbench with its coverage and mutants, the four-state reset check of the base's RTL and synthesis, the
# tracker simulation with unknown idle IDs and its failing case, the base's flow through scan stitching with its stage
# checks, the scan shift check and the inputs that the own checks must reject, equivalence of the stitched netlist
# with the RTL, sign-off's early checks on the stitched layout, and the floorplan targets on the detailed placement;
# then the 150 MHz grade's placement with its early checks and floorplan targets.
ci: base_sources status_base_sources
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) status_base_reset_x
	$(MAKE) tracker_x
	$(MAKE) tracker_x_cases
	$(MAKE) base_scan_stitch
	$(MAKE) base_scan_shift
	$(MAKE) base_check_cases
	$(MAKE) eco_cases
	$(MAKE) base_equiv
	$(MAKE) base_early
	$(MAKE) base_check
	$(MAKE) grade_early
	$(MAKE) grade_check

clean:
	rm -rf $(BUILD)

FORCE:
