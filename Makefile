# Sanetsch-RDD build

SHELL := /bin/bash
export TMPDIR := /tmp

FLOW_HOME ?= /opt/orfs/flow
BUILD := build
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
NUM_CORES ?= 8
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/sanetsch/base
SIGNOFF_CONFIG := signoff/sanetsch.toml

.PHONY: ci test cases model check-model synth floorplan global-place place cts route finish gds signoff clean

# Run what CI runs
ci: test

test:
	bash scripts/ci.sh

# Regenerate the bench's cases from the reference model
cases:
	python3 model/make_cases.py

check-model:
	python3 model/test_model.py

# Run the Murphi models (outside CI)
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C model/murphi model

# Run the flow stage by stage
synth:
	$(FLOW) synth

floorplan:
	$(FLOW) floorplan

global-place:
	$(FLOW) $(RESULTS)/3_3_place_gp.odb

place:
	$(FLOW) place

cts:
	$(FLOW) cts

route:
	$(FLOW) route

finish:
	$(FLOW) finish

gds: finish

# Rebuild the chip from a clean checkout and sign it off
signoff: finish
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf $(FLOW_WORK) $(BUILD)/signoff
