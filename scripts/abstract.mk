# LEF ABSTRACT IN A TOP
# Each revision's abstract as a fixed macro in a top of its own, with a TopMetal2 grid over its straps and every signal
# routed, and a bad input: the abstract with an obstruction over its west pins, which the check must reject.
.PHONY: abstract_check abstract_cases
abstract_check: $(SHIP_BUILD)/handoff/lsu.lef $(SHIP_BUILD)/handoff/lsu.v build/lsu_eco/handoff/lsu.lef build/lsu_eco/handoff/lsu.v
	PLACE_ROUTE="$(PLACE_ROUTE)" FLOW_THREADS=$(THREADS) scripts/check_abstract.sh $(SHIP_BUILD) build/abstract/lsu
	PLACE_ROUTE="$(PLACE_ROUTE)" FLOW_THREADS=$(THREADS) scripts/check_abstract.sh build/lsu_eco build/abstract/lsu_eco

abstract_cases: $(SHIP_BUILD)/handoff/lsu.lef $(SHIP_BUILD)/handoff/lsu.v
	PLACE_ROUTE="$(PLACE_ROUTE)" FLOW_THREADS=$(THREADS) tests/cases/abstract_blocked.sh $(SHIP_BUILD) build/abstract/cases
