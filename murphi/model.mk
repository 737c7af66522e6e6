# ----------------------------------------------------------------------
# model.mk    Murphi protocol models, run outside CI
# ----------------------------------------------------------------------

MODEL_SOURCE  := $(REPO)/murphi
MODEL_BUILD   := $(BUILD)/model
MODEL_NAMES   := miu_messages miu_pipeline
MODEL_THREADS ?= 4
RUMUR         ?= rumur
MODEL_CC      ?= gcc

.PHONY: model

# Generate the verifiers
$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found: apt-get install -y rumur"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# Run both, keep each log, and fail on any error, deadlock or missed cover
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@failed=0; \
	for name in $(MODEL_NAMES); do \
	  start=$$(date +%s); \
	  $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || failed=1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  result=$$(grep -A2 '^Status:' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$name.log | tail -1); \
	  printf '%-14s %-24s %-40s %4d s\n' $$name "$$result" "$$states" $$seconds; \
	done; \
	exit $$failed
