# TRACKER BUSY COUNTS IN FOUR STATES
# The R and B IDs are unknown in every idle cycle of their channel. TRACKER_X_MODE names the channels that carry
# the unknown ID (both, read, write or none).
TRACKER_X_RTL ?= build/lsu_base/rtl/lsu.f
TRACKER_X_MODE ?= both
TRACKER_X_DIR ?= build/checks/tracker_x
TRACKER_X_CASE_BUILD ?= build/tx_12

.PHONY: tracker_x tracker_x_cases

tracker_x: $(if $(filter build/lsu_base/rtl/lsu.f,$(TRACKER_X_RTL)),base_sources)
	scripts/tracker_x.sh $(TRACKER_X_RTL) $(TRACKER_X_DIR) $(TRACKER_X_MODE)

# The release 1.2 RTL decodes a read's free as a shift by the R port's ID, so a read allocated while that ID is
# unknown loses its count. It must fail on a count mismatch, also with only the R side's ID unknown.
tracker_x_cases:
	fix/sources.sh $(TRACKER_X_CASE_BUILD) fix/rtl/lsu.patch
	@missed=0; \
	for mode in both read; do \
	    scripts/tracker_x.sh $(TRACKER_X_CASE_BUILD)/rtl/lsu.f $(TRACKER_X_CASE_BUILD)/tracker_x_$$mode $$mode \
	        > $(TRACKER_X_CASE_BUILD)/tracker_x_$$mode.out 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -E "^tracker x: FAIL, count mismatch in [0-9]+ of [0-9]+ cycles \(reads [1-9]" \
	        $(TRACKER_X_CASE_BUILD)/tracker_x_$$mode.out); \
	    if [ $$status -ne 0 ] && [ -n "$$verdict" ]; then \
	        echo "case release_1_2_$$mode: rejected as expected ($$verdict)"; \
	    else \
	        echo "case release_1_2_$$mode: NOT rejected (exit $$status), see $(TRACKER_X_CASE_BUILD)/tracker_x_$$mode.out"; \
	        missed=$$((missed + 1)); \
	    fi; \
	done; \
	[ $$missed -eq 0 ]
