# Murphi models of the AXI messages and the issue pipeline, checked with Rumur

MODEL_SRC := model
MODEL_OUT := build/model
MODEL_NAMES := lsu_axi lsu_issue
MODEL_THREADS ?= 2
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model $(addprefix model-,$(MODEL_NAMES))
.PRECIOUS: $(MODEL_OUT)/%.c $(MODEL_OUT)/%.verifier

model: $(addprefix model-,$(MODEL_NAMES))

# every path ends in the finished state, so a state that only stutters is a deadlock
$(MODEL_OUT)/%.c: $(MODEL_SRC)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MODEL_OUT)
	$(RUMUR) --deadlock-detection stuttering --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_OUT)/%.verifier: $(MODEL_OUT)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# a verifier exits non-zero on an error; the summary line is checked as well
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_OUT)/%.verifier
	@echo "checking $*"
	@$< > $(MODEL_OUT)/$*.log 2>&1; status=$$?; \
	grep -A3 'State Space Explored' $(MODEL_OUT)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_OUT)/$*.log; then \
	  grep -v 'Undefined' $(MODEL_OUT)/$*.log | grep -A2 'error trace for'; \
	  echo "$* failed, full trace in $(MODEL_OUT)/$*.log"; exit 1; \
	fi
