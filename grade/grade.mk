# SPEED GRADE
# The 150 MHz grade of the base revision in its own build folder. Its stage scripts are copies of the flow's that
# read the grade's settings, and its RTL is a copy of the released RTL with the grade's patches, the grade's form of
# the release 1.2 change and the recovery patches of release 1.3 applied, so that the files of the 137 MHz revisions
# stay as released. Each target runs the base's rule of the same name there.
GRADE_BUILD ?= build/lsu_150
GRADE_CONFIG := signoff/lsu_150.toml
GRADE_PATCHES ?= $(sort $(wildcard grade/rtl/*.patch)) fix/rtl/lsu_150.patch $(sort $(wildcard grade/recovery/*.patch))
GRADE_SYNTHESIZE ?= $(SYNTHESIZE_150_13)
GRADE_SYNTH_EXTRA ?= tools/synth_150_13.tcl
GRADE_MAKE = $(MAKE) BUILD=$(GRADE_BUILD) FLOW_DIR=$(GRADE_BUILD)/flow RTL_LIST=$(GRADE_BUILD)/rtl/lsu.f \
    SDC_FUNC=constraints/lsu_150_func.sdc SDC_SHIFT=constraints/lsu_150_shift.sdc CONFIG=$(GRADE_CONFIG) \
    HANDOFF_BUILDS=$(GRADE_SHIP_BUILD) SYNTHESIZE="$(GRADE_SYNTHESIZE)" SYNTH_SCRIPTS="tools/synth.tcl tools/synth_150.tcl $(GRADE_SYNTH_EXTRA)" \
    REPAIR_SCRIPTS="tools/repair.tcl tools/repair_150.tcl" \
    FLOORPLAN_CHECK=$(GRADE_BUILD)/flow/check_floorplan.tcl

.PHONY: grade_sources grade_synth grade_place grade_clock_tree grade_repair_tree grade_route_global grade_route grade_final grade_gds grade_early grade_check

grade_sources:
	@GRADE_PATCHES="$(GRADE_PATCHES)" grade/sources.sh $(GRADE_BUILD)

grade_synth grade_place grade_clock_tree grade_repair_tree grade_route_global grade_route grade_final grade_gds grade_early grade_check: grade_%: grade_sources
	$(GRADE_MAKE) $*

# RUN OF RECORD
# The grade's final DEF must rebuild byte for byte to that of its run of record, r7 (SHA-256 in grade/final_def.sha256).
.PHONY: grade_def
# A sum with its first digit changed must be rejected.
grade_def: grade_final
	sha256sum -c grade/final_def.sha256
	@mkdir -p $(GRADE_BUILD)/cases
	@awk '{ print (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2) }' grade/final_def.sha256 > $(GRADE_BUILD)/cases/final_def.sha256
	@if sha256sum --status -c $(GRADE_BUILD)/cases/final_def.sha256; then \
	    echo "grade DEF case: FAIL, a changed sum was accepted"; exit 1; fi
	@echo "grade DEF case: PASS, a changed sum was rejected"

# HAND-OFF AND CHECKS
# The base's hand-off views, their checks and the own checks, run on the grade's build and RTL. Every step runs even
# when one before it fails, and the target fails if any did.
GRADE_ENV = PLACE_ROUTE="$(PLACE_ROUTE)" FLOW_THREADS=$(THREADS)
.PHONY: grade_handoff grade_equiv grade_views grade_signoff

grade_handoff grade_equiv: grade_%: grade_sources
	$(GRADE_MAKE) $(subst grade_,,$@)

# The views and checks of the shipped grade (GRADE_SHIP_BUILD, the grade's own build), with its stage scripts and its
# scan record.
grade_views: grade_gds $(GRADE_SHIP_BUILD)/lsu.gds
	status=0; \
	$(GRADE_MAKE) handoff || status=1; \
	$(MAKE) --no-print-directory grade_pins || status=1; \
	$(GRADE_ENV) scripts/check_handoff_sdc.sh $(GRADE_SHIP_BUILD) || status=1; \
	$(GRADE_ENV) scripts/check_views.sh $(GRADE_SHIP_BUILD) || status=1; \
	$(GRADE_ENV) scripts/check_abstract.sh $(GRADE_SHIP_BUILD) build/abstract/lsu_150 || status=1; \
	$(GRADE_MAKE) check || status=1; \
	env FLOW_BUILD=$(GRADE_SHIP_BUILD) $(PLACE_ROUTE) $(GRADE_BUILD)/flow/clock_report.tcl > $(GRADE_SHIP_BUILD)/logs/clock_report.log 2>&1 \
	    || status=1; sed -n '/^clock clk_core/,$$p' $(GRADE_SHIP_BUILD)/logs/clock_report.log; \
	env FLOW_BUILD=$(GRADE_SHIP_BUILD) $(PLACE_ROUTE) $(GRADE_BUILD)/flow/insertion_delay.tcl > $(GRADE_SHIP_BUILD)/logs/insertion_delay.log 2>&1 \
	    || status=1; sed -n '/^clock  *corner/,$$p' $(GRADE_SHIP_BUILD)/logs/insertion_delay.log; \
	scripts/scan_shift.sh $(GRADE_SHIP_BUILD)/final.v $(GRADE_BUILD)/logs/scan_stitch.log $(CHECKS)/scan_shift_150 || status=1; \
	scripts/reset_x.sh rtl $(GRADE_SHIP_BUILD)/rtl/lsu.f $(CHECKS)/reset_x_rtl_150 || status=1; \
	scripts/reset_x.sh netlist $(GRADE_SHIP_BUILD)/synth.v $(CHECKS)/reset_x_netlist_150 || status=1; \
	exit $$status

# The grade's hand-off pin file must equal the base's pin file. The recipe is not echoed, so that the log shows only
# the verdict.
GRADE_PINS ?= $(GRADE_SHIP_BUILD)/handoff/lsu_pins.csv
.PHONY: grade_pins
grade_pins:
	@if [ ! -s $(GRADE_PINS) ]; then echo "pins: FAIL, no pin file $(GRADE_PINS)"; exit 1; fi; \
	if cmp -s $(GRADE_PINS) doc/pins_base.csv; then \
	    echo "pins: PASS, the grade's $$(grep -vc -e '^#' -e '^pin,' $(GRADE_PINS)) signal pins are the base's (doc/pins_base.csv)"; \
	else \
	    echo "pins: FAIL, $(GRADE_PINS) differs from doc/pins_base.csv (lines differing: $$(diff $(GRADE_PINS) doc/pins_base.csv | grep -c "^<"))"; \
	    exit 1; \
	fi

grade_signoff:
	signoff run $(GRADE_CONFIG) $(SIGNOFF_ARGS) > $(GRADE_BUILD)/logs/signoff.log 2>&1

# RESTRUCTURING
# The patches after the reviewed ones change only the logic between the same registers. The freed-ID patch is proven
# equal to a synthesis of the reviewed patches alone, and a copy with two of its selects swapped must fail. The
# request-input patch has a proof of its own, since its flags agree only in the states that the request port reaches.
GRADE_REVIEWED := grade/rtl/01_head_flags.patch grade/rtl/02_shallow_compares.patch grade/rtl/03_id_choice.patch
GRADE_FREED := $(GRADE_REVIEWED) grade/rtl/04_freed_id.patch
GRADE_REVIEWED_BUILD := build/lsu_150_reviewed
GRADE_FREED_BUILD := build/lsu_150_freed
GRADE_BROKEN_BUILD := build/lsu_150_broken
.PHONY: grade_restructure grade_restructure_cases grade_proof grade_input_proof

# The reviewed netlist is left as it is while the other RTL is read against it (make -o), since its stamp would
# otherwise rebuild it from that RTL.
GRADE_REVIEWED_SYNTH = GRADE_PATCHES="$(GRADE_REVIEWED)" grade/sources.sh $(GRADE_REVIEWED_BUILD) && \
    $(MAKE) synth BUILD=$(GRADE_REVIEWED_BUILD) RTL_LIST=$(GRADE_REVIEWED_BUILD)/rtl/lsu.f SDC_FUNC=constraints/lsu_150_func.sdc \
    SYNTHESIZE="$(SYNTHESIZE_150)" SYNTH_SCRIPTS="tools/synth.tcl tools/synth_150.tcl"
GRADE_REVIEWED_EQUIV = rm -f $(GRADE_REVIEWED_BUILD)/equiv/pass && \
    $(MAKE) -o $(GRADE_REVIEWED_BUILD)/synth.v $(GRADE_REVIEWED_BUILD)/equiv/pass BUILD=$(GRADE_REVIEWED_BUILD) \
    EQUIV_NETLIST=$(GRADE_REVIEWED_BUILD)/synth.v

grade_restructure:
	$(GRADE_REVIEWED_SYNTH)
	GRADE_PATCHES="$(GRADE_FREED)" grade/sources.sh $(GRADE_FREED_BUILD)
	$(GRADE_REVIEWED_EQUIV) RTL_LIST=$(GRADE_FREED_BUILD)/rtl/lsu.f
	@echo "restructure: the freed-ID patch's RTL equals the reviewed patches' synthesis"

grade_restructure_cases:
	$(GRADE_REVIEWED_SYNTH)
	GRADE_PATCHES="$(GRADE_FREED)" grade/sources.sh $(GRADE_FREED_BUILD)
	rm -rf $(GRADE_BROKEN_BUILD) && mkdir -p $(GRADE_BROKEN_BUILD)
	sed "s|$(GRADE_FREED_BUILD)/rtl/|$(GRADE_BROKEN_BUILD)/rtl/|" $(GRADE_FREED_BUILD)/rtl/lsu.f > $(GRADE_BROKEN_BUILD)/lsu.f
	cp -r $(GRADE_FREED_BUILD)/rtl $(GRADE_BROKEN_BUILD)/rtl
	grep -q 'dec_sel\[n\] ? high_freed : (dec_sel\[m\] ? low_freed' $(GRADE_BROKEN_BUILD)/rtl/lsu_tracker.v
	sed -i 's/dec_sel\[n\] ? high_freed : (dec_sel\[m\] ? low_freed/dec_sel[m] ? high_freed : (dec_sel[n] ? low_freed/' \
	    $(GRADE_BROKEN_BUILD)/rtl/lsu_tracker.v
	@if $(GRADE_REVIEWED_EQUIV) RTL_LIST=$(GRADE_BROKEN_BUILD)/lsu.f > $(GRADE_BROKEN_BUILD)/equiv.log 2>&1; then \
	    echo "restructure case: FAIL, the swapped freed-ID select was found equal"; exit 1; fi
	@grep -m1 "Verdict" $(GRADE_REVIEWED_BUILD)/equiv/equiv.log
	@echo "restructure case: PASS, the swapped freed-ID select was rejected"

# The request-input patch against the patches before it, with its broken select that must fail.
grade_input_proof:
	grade/proof/input_select/run.sh $(GRADE_BUILD)/proof_input_select

# The recovery patches of release 1.3, each against the RTL before it, each with a broken copy that must fail.
.PHONY: grade_recovery_proofs
grade_recovery_proofs:
	status=0; \
	grade/recovery/proof_compare_once_late_below/run.sh $(GRADE_BUILD)/proof_compare_once || status=1; \
	grade/recovery/proof_rob_flags/run.sh $(GRADE_BUILD)/proof_rob_flags || status=1; \
	grade/recovery/proof_shadow_write/run.sh $(GRADE_BUILD)/proof_shadow_write || status=1; \
	exit $$status

# One read entry allocated at an edge, the lowest free one only while fewer than 32 are valid, on the grade's 1.2
# tracker, with a broken copy whose lowest-free register also serves a full tracker, which must fail.
.PHONY: grade_allocation_proof
grade_allocation_proof:
	grade/proof/allocation/run.sh $(GRADE_BUILD)/proof_allocation

# The head-flag proof of the reviewed patches, and its broken flag update that must fail.
grade_proof:
	GRADE_PATCHES="$(GRADE_REVIEWED)" grade/proof/run.sh $(GRADE_BUILD)/proof

# PICTURE
# The grade's routed layout, drawn as the base's.
.PHONY: grade_image
grade_image: grade_final
	IMAGE_DEF=$(GRADE_BUILD)/final.def IMAGE_PNG=$(GRADE_BUILD)/reports/routed_full.png IMAGE_WIDTH=1600 IMAGE_ROUTES=1 \
	    $(IMAGE) flow/image.tcl > $(GRADE_BUILD)/logs/image_routed.log 2>&1 || { tail -20 $(GRADE_BUILD)/logs/image_routed.log; exit 1; }
	convert $(GRADE_BUILD)/reports/routed_full.png -resize 1000x -colors 64 doc/layout_grade_routed.png
