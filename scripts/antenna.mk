# ANTENNAS INTO THE SRAMS
# The three shipped GDS (base, ECO revision and grade) under the stricter copy of the kit's antenna deck, and a bad
# input that it must reject. The GDS files are prerequisites by absolute path, so that make only checks that they exist and never runs
# the rules of the main flow that build them (make gds, make eco).
ANTENNA_THREADS ?= 4
ANTENNA_DIR := build/antenna
ANTENNA_BASE_GDS := $(SHIP_BUILD)/lsu.gds
ANTENNA_ECO_GDS := build/lsu_eco/lsu.gds
ANTENNA_GRADE_GDS := $(GRADE_SHIP_BUILD)/lsu.gds

.PHONY: antenna_strict antenna_cases

# ANTENNA_SERIAL=1 runs one deck at a time, to leave memory to the sign-off runs beside it.
ANTENNA_SERIAL ?=
antenna_strict: $(abspath $(ANTENNA_BASE_GDS) $(ANTENNA_ECO_GDS) $(ANTENNA_GRADE_GDS))
	if [ -n "$(ANTENNA_SERIAL)" ]; then \
	    scripts/antenna_strict.sh $(ANTENNA_BASE_GDS) $(TOP) $(ANTENNA_DIR)/base $(ANTENNA_THREADS); base=$$?; \
	    scripts/antenna_strict.sh $(ANTENNA_ECO_GDS) $(TOP) $(ANTENNA_DIR)/eco $(ANTENNA_THREADS); eco=$$?; \
	else \
	    scripts/antenna_strict.sh $(ANTENNA_BASE_GDS) $(TOP) $(ANTENNA_DIR)/base $(ANTENNA_THREADS) & pid=$$!; \
	    scripts/antenna_strict.sh $(ANTENNA_ECO_GDS) $(TOP) $(ANTENNA_DIR)/eco $(ANTENNA_THREADS); eco=$$?; \
	    wait $$pid; base=$$?; \
	fi; \
	scripts/antenna_strict.sh $(ANTENNA_GRADE_GDS) $(TOP) $(ANTENNA_DIR)/grade $(ANTENNA_THREADS); grade=$$?; \
	test $$base -eq 0 && test $$eco -eq 0 && test $$grade -eq 0

# A metal plate on one SRAM input net of the base GDS, which the strict deck must reject.
antenna_cases: $(abspath $(ANTENNA_BASE_GDS))
	tests/cases/antenna_plate.sh $(ANTENNA_BASE_GDS) $(TOP) $(SHIP_BUILD)/final.def $(ANTENNA_DIR)/cases $(ANTENNA_THREADS)
