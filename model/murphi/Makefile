# Murphi models

MODEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD ?= $(MODEL_DIR)/../../build/model
MODELS := tile_ordering refine_pipeline

RUMUR ?= rumur
CC ?= cc
RUMUR_FLAGS := --threads 2 --colour off --pack-state off
MODEL_CFLAGS := -std=c11 -O2 -mcx16
TIME_LIMIT := 300

.PHONY: model model-clean

# Run every model, then fail if any failed or ran past the limit
model: $(MODELS:%=$(BUILD)/%)
	@failed=""; \
	for name in $(MODELS); do \
	  echo "model $$name: running"; \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -h "states, .* rules fired" $(BUILD)/$$name.log | sed "s/^[[:space:]]*/model $$name: /"; \
	  grep -h "cover .* hit" $(BUILD)/$$name.log | sed "s/^[[:space:]]*/model $$name: /"; \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: FAIL, stopped after $(TIME_LIMIT) s"; failed="$$failed $$name"; \
	  elif [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
	    sed -n "/error trace for/{n;n;s/^[[:space:]]*/model $$name: /p}" $(BUILD)/$$name.log; \
	    echo "model $$name: FAIL in $$seconds s, trace in $(BUILD)/$$name.log"; failed="$$failed $$name"; \
	  else \
	    echo "model $$name: PASS in $$seconds s"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model: FAIL:$$failed"; exit 1; fi; \
	echo "model: PASS"

$(MODELS:%=$(BUILD)/%.c): $(BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(BUILD)
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@echo "model $*: generating the verifier"
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODELS:%=$(BUILD)/%): $(BUILD)/%: $(BUILD)/%.c
	@echo "model $*: compiling the verifier"
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model-clean:
	rm -rf $(BUILD)
