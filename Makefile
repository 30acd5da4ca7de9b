# Sanetsch-RDD build

SHELL := /bin/bash
export TMPDIR := /tmp

FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
BUILD := build
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
NUM_CORES ?= 8
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/sanetsch/base
SIGNOFF_CONFIG := signoff/sanetsch.toml

.PHONY: ci test cases model check-model views own-checks handoff synth floorplan global-place place cts route finish gds eco start metal-eco mask-change signoff signoff-2.2 power-estimate power-breakdown clean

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

# Copy the 256x48 SRAM's platform Liberty with its A_DOUT capacitance limit in pF
TRANSPOSE_SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
TRANSPOSE_VIEWS := $(foreach c,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,$(BUILD)/views/$(TRANSPOSE_SRAM)_$(c).lib)

# Copies of the SRAM views with limits a quarter tighter than the kit's
# (flow/sram_flow_view.py), read by the flow's repair unless
# SANETSCH_FLOW_SRAM_VIEWS=0 (flow/config.mk); sign-off keeps the kit's views
SRAM_CORNERS := slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
PDK_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLOW_SRAM_VIEWS := $(foreach m,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist $(TRANSPOSE_SRAM),\
  $(foreach c,$(SRAM_CORNERS),$(BUILD)/views/flow/$(m)_$(c).lib))

# Copies of the standard cells' slow and fast views for the routed repair
# stage, with the antenna diode's fanout load at 0 (flow/eco_view.py)
ECO_VIEWS := $(foreach c,slow_1p08V_125C fast_1p32V_m40C,$(BUILD)/views/eco/sg13g2_stdcell_$(c).lib)

views: $(TRANSPOSE_VIEWS) $(FLOW_SRAM_VIEWS) $(ECO_VIEWS)

$(BUILD)/views/eco/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib flow/eco_view.py
	mkdir -p $(dir $@)
	python3 flow/eco_view.py $< $@

$(BUILD)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14" ;/max_capacitance  : 0.064 ;/' $< > $@
	grep -q 'max_capacitance  : 0.064 ;' $@

$(BUILD)/views/flow/$(TRANSPOSE_SRAM)_%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(TRANSPOSE_SRAM)_%.lib flow/sram_flow_view.py
	mkdir -p $(dir $@)
	python3 flow/sram_flow_view.py $< $@

$(BUILD)/views/flow/%.lib: $(PDK_SRAM_LIB)/%.lib flow/sram_flow_view.py
	mkdir -p $(dir $@)
	python3 flow/sram_flow_view.py $< $@

# Run the flow stage by stage
synth: views
	$(FLOW) synth

floorplan: views
	$(FLOW) floorplan

global-place: views
	$(FLOW) $(RESULTS)/3_3_place_gp.odb

place: views
	$(FLOW) place

cts: views
	$(FLOW) cts

route: views
	$(FLOW) route

# Finish the layout, then add the seal ring and fill to the merged GDS
finish: views
	$(FLOW) finish
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz -r flow/finish_gds.py \
	  -rd input=$(RESULTS)/6_1_merged.gds -rd output=$(RESULTS)/6_final.gds

gds: finish

# The routed repair stage (flow/eco.sh): sign-off's extraction and view of
# the flow's final database (base), the stage's agreement with it, repair on
# it, the changed nets routed with every other wire held, and the final
# report and GDS; where it finds nothing to repair, its input's final files
# pass on unchanged. It runs once for each mode in ECO_MODES, each pass on
# the last one's result, and the last pass writes the variant eco. The func
# pass repairs setup and hold in func mode: the flow's database with the
# SRAM input diodes missed setup there at sign-off (r33-release: -0.194 ns
# at slow, the payload FIFO's B_DOUT[16] into held_data[16]). The shift pass
# repairs hold in shift mode, where the crossings between the core and link
# clocks, false paths for hold in func mode, are one clock's paths that only
# sign-off and this pass time (release_gray[0] into its synchronizer, -0.129
# ns at fast there). Releases 3.3 and 3.4 ran the shift pass alone, release
# 3.2 the func pass alone. Part of make signoff.
ECO_MODES ?= func shift
# The first pass also sizes the link clock's leaf buffers down (flow/eco.tcl)
export ECO_LINK_LEAF_SIZING ?= 1
# and brings an SRAM's clock pin forward where its read path misses setup
# in func mode at sign-off, by making the delay cells on its clock path
# buffers (flow/eco.tcl)
export ECO_SRAM_CLOCK_ADVANCE ?= 1
eco: finish
	in=base ; set -- $(ECO_MODES) ; \
	while [ $$# -gt 0 ] ; do \
	  mode=$$1 ; shift ; out=$$([ $$# -eq 0 ] && echo eco || echo eco_$$mode) ; \
	  ECO_REPAIR_MODE=$$mode bash flow/eco.sh $$in $$out $(NUM_CORES) || exit 1 ; \
	  in=$$out ; \
	done

# Rebuild release 2.1's final database from its commit (39b9694's files) in
# build/release-2.1 at five threads, and stop unless its sha1 is r19-release's
start:
	bash scripts/start_db.sh

# List the masks that the ECO's merged GDS changes against release 2.1's,
# and stop on any front-end layer
mask-change: OLD ?= $(BUILD)/release-2.1/build/flow/results/ihp-sg13g2/sanetsch/base/6_final.gds
mask-change: NEW ?= $(BUILD)/flow/results/ihp-sg13g2/sanetsch/metal/6_final.gds
mask-change: OUT ?= $(BUILD)/metal_eco/mask_change.rst
mask-change:
	$${PYTHON_EXE:-python3} scripts/mask_change.py $(OLD) $(NEW) $(OUT)

# Run the own checks on the final database
own-checks:
	bash scripts/own_checks.sh

# Write the hand-off views of the final database into build/handoff
handoff: views
	bash scripts/handoff.sh

# Make the status clear change in metal on release 2.1's database: spares
# wired by flow/status_clear.tcl, only the changed nets routed, then the
# final database, extraction and merged GDS as the variant metal
metal-eco: views
	bash flow/metal_eco.sh $(NUM_CORES)

# The release from a clean checkout: the full flow and the routed repair
# stage at the release thread count, sign-off of the stage's database (the
# variant eco, sign-off's default), the own checks, the hand-off views and
# the power breakdown; SIGNOFF_ARGS="--record -j 12" renews runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: eco
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) ; status=$$? ; \
	VARIANT=eco bash scripts/own_checks.sh || status=1 ; \
	bash scripts/handoff.sh eco || status=1 ; \
	$(MAKE) --no-print-directory power-breakdown || status=1 ; \
	exit $$status

# Release 2.2 from a clean checkout: release 2.1's database, the changed
# RTL's synthesis for equivalence, the metal ECO, its sign-off, the own
# checks, the spare report before and after, the hand-off views and the
# mask-change report, all at five threads
START := build/release-2.1/build/flow/results/ihp-sg13g2/sanetsch/base
signoff-2.2: NUM_CORES = 5
signoff-2.2: start synth metal-eco
	signoff run signoff/sanetsch_eco.toml $(SIGNOFF_ARGS) ; status=$$? ; \
	VARIANT=metal SIGNOFF_NAME=sanetsch_eco SCAN_DB=$(START)/2_1_floorplan.odb bash scripts/own_checks.sh || status=1 ; \
	echo "=== spares before the ECO (release 2.1)" ; FINAL_DB=$(START)/6_final.odb openroad -exit -no_splash scripts/spare_report.tcl || status=1 ; \
	HANDOFF_SPEF_DIR=build/signoff/sanetsch_eco/parasitics bash scripts/handoff.sh metal || status=1 ; \
	$(MAKE) --no-print-directory mask-change || status=1 ; \
	exit $$status

# Break a sign-off run's power down by unit, clock part, SRAM and pad group
POWER_SIGNOFF ?= $(BUILD)/signoff/sanetsch
power-breakdown:
	mkdir -p $(BUILD)/power
	SIGNOFF_DIR=$(POWER_SIGNOFF) POWER_NETLIST=$(BUILD)/power/netlist.tsv openroad -exit -no_splash -threads 2 scripts/power_netlist.tcl
	python3 scripts/power_breakdown.py $(POWER_SIGNOFF) $(BUILD)/power/netlist.tsv --run $(notdir $(POWER_SIGNOFF)) \
	  $(if $(PIXEL_LOG),--pixel-monitor $(PIXEL_LOG)) -o $(BUILD)/power/breakdown.rst

# Estimate a stage's power at the workload from a sign-off run's activity
POWER_STAGE ?= 5_1_grt
POWER_ACTIVITY ?= $(BUILD)/signoff/sanetsch/activity/activity.tcl
power-estimate: views
	POWER_DB=$(RESULTS)/$(POWER_STAGE).odb POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  openroad -exit -no_splash -threads 1 scripts/power_estimate.tcl

clean:
	rm -rf $(FLOW_WORK) $(BUILD)/signoff
