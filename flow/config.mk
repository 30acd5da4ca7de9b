# Sanetsch-RDD flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = sanetsch
export DESIGN_NICKNAME = sanetsch
export PLATFORM = ihp-sg13g2
# The thread count is part of the result: placement repeats at any count,
# but the clock tree stage and what follows repeat only at the same count.
# Releases 2.1 and 2.2 used 5 (r14), releases 3.0 and 3.1 and their trials 8.
export NUM_CORES ?= 8

# Sources and constraints
SANETSCH_RTL ?= $(wildcard $(PROJECT_DIR)/rtl/*.sv)
SANETSCH_SDC ?= $(PROJECT_DIR)/constraints/sanetsch_func.sdc
export VERILOG_FILES = $(SANETSCH_RTL)
export SDC_FILE = $(SANETSCH_SDC)

# Leave scan_en free in the flow's timing, so that shift paths are repaired too
export SANETSCH_FLOW_SCAN = 1

# Corners, slow first so that synthesis maps against sign-off timing
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SRAM views. Sign-off takes a kit macro's views from the platform folder
# first and the PDK's sg13g2_sram folder second, so the flow does the same.
# The platform's 256x48 Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF,
# a unit slip for the PDK's 0.064 pF; the flow times with a copy made by
# make views that restores 0.064, and the pins are listed in signoff.
PLATFORM_SRAM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
PDK_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEW_DIR = $(PROJECT_DIR)/build/views
PDK_SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist \
            RM_IHPSG13_2P_512x32_c2_bm_bist
PLATFORM_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(PDK_SRAMS),$(PDK_SRAM_DIR)/lef/$(m).lef) \
                         $(PLATFORM_SRAM_DIR)/lef/$(PLATFORM_SRAM).lef
export ADDITIONAL_GDS = $(foreach m,$(PDK_SRAMS),$(PDK_SRAM_DIR)/gds/$(m).gds) \
                        $(PLATFORM_SRAM_DIR)/gds/$(PLATFORM_SRAM).gds
SANETSCH_SRAM_SLOW_LIBS = $(foreach m,$(PDK_SRAMS),$(PDK_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                          $(VIEW_DIR)/$(PLATFORM_SRAM)_slow_1p08V_125C.lib
SANETSCH_SRAM_FAST_LIBS = $(foreach m,$(PDK_SRAMS),$(PDK_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                          $(VIEW_DIR)/$(PLATFORM_SRAM)_fast_1p32V_m55C.lib
SANETSCH_SRAM_TYP_LIBS = $(foreach m,$(PDK_SRAMS),$(PDK_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                         $(VIEW_DIR)/$(PLATFORM_SRAM)_typ_1p20V_25C.lib
# Copies of these views with the SRAM pin limits a quarter tighter
# (flow/sram_flow_view.py, written by make views) were tried for the flow's
# repair in runs r10 to r12, together with the fences below, and were off:
# the SRAM pins over their limits at sign-off moved to other SRAM pins and
# got worse (up to 1.955 ns against 0.595 ns in r12-release); the views'
# own effect was not measured apart from the fences'. Without fences (sv1)
# they took every SRAM pin inside its limits at sign-off, with setup at
# -0.073 ns on the payload FIFO's read data.
# The flow repairs against them again since release 3.0's first run
# (r22-first) left two SRAM pins over the kit's limits: commit buffer 0's
# B_DOUT[9] drove 69.7 fF against 64 fF on a 261 um route (212 um on
# Metal3) that the fitted layer values put near 51 fF at slow, inside
# repair's 20% margin, where sign-off's extraction of that crowded channel
# gave 0.25 fF/um against the fitted 0.19; and transpose buffer 1's
# A_DIN[13] reached 0.656 ns against 0.595 ns. A quarter off the limit,
# with repair's 20% margin on top, covers an extraction up to 1.6 times
# the estimate.
# SANETSCH_FLOW_SRAM_VIEWS=0 repairs against the kit's views.
# Sign-off and the hand-off views read the kit's views above either way.
SANETSCH_FLOW_SRAM_VIEWS ?= 1
ifeq ($(SANETSCH_FLOW_SRAM_VIEWS),1)
FLOW_SRAMS = $(PDK_SRAMS) $(PLATFORM_SRAM)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(FLOW_SRAMS),$(VIEW_DIR)/flow/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(FLOW_SRAMS),$(VIEW_DIR)/flow/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(FLOW_SRAMS),$(VIEW_DIR)/flow/$(m)_typ_1p20V_25C.lib)
else
export ADDITIONAL_SLOW_LIBS = $(SANETSCH_SRAM_SLOW_LIBS)
export ADDITIONAL_FAST_LIBS = $(SANETSCH_SRAM_FAST_LIBS)
export ADDITIONAL_TYP_LIBS = $(SANETSCH_SRAM_TYP_LIBS)
endif
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_IOPad*

# Die and core, sized once at RTL freeze. The core is square and holds the
# frozen scan netlist's cells and the macros at 54%: 1,071,970 um2 of macros
# and 524,957 um2 of cells need 2,957,272 um2, a side of 1,719.7 um, and the
# rows snap it to about 1,721 um here. It sits 365 um inside the die edge
# (140 um of seal ring and bond pads, 180 um of pad cells and a 45 um gap),
# so a side of s leaves (s + 90) / 80 pad slots per side, 22 here.
export DIE_AREA = 0 0 2452 2452
export CORE_AREA = 365 365 2087 2087

# Wire and via parasitics fitted to sign-off's extraction, per corner
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Floorplan, with every flip-flop swapped for its scan twin before the power grid
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export DONT_BUFFER_PORTS = 1

# Placement, with the supplies of new cells tied after each step so that
# every placed database passes the grid check
export PLACE_DENSITY = 0.60
# Fences in global placement for the decoder's one-cycle loop and for the
# refinement unit's job queue and sequencing registers (flow/fences.tcl)
# were tried in runs r10 to r13 and are off. They took the loop off the
# failing paths, but the refinement unit's bank write data then missed by
# 1.0 to 2.0 ns after routing (runs/r10-fence.rst, runs/r12-release.rst),
# against the loop's 0.198 ns in r09-release. SANETSCH_FENCES=1 places with
# them. Timing-driven placement then repairs at 40% and 20% overflow,
# because at the placer's default points the fenced trials stopped in
# global placement with RSZ-2008 ("wire step options empty").
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
ifeq ($(SANETSCH_FENCES),1)
export SANETSCH_FENCES
export SANETSCH_LOOP_REGION ?= 1131 400 1900 844
export SANETSCH_REFINE_REGION ?= 940 400 1131 520
export GLOBAL_PLACEMENT_ARGS = -timing_driven_net_reweight_overflow {40 20}
endif
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/supply_connect.tcl
# Spare groups after detailed placement, with their supplies tied, so that
# the tree builder clocks their flip-flops
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# Clock tree: own trunk and H-tree from the southwest pad, the tree builder
# below the taps, then the constraints read again for repair at both corners
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CLOCK_TREE_SDC = $(SANETSCH_SDC)
# The tree's buffers are sized to their loads after the tree; the link
# clock's tree is left as built unless SANETSCH_LINK_SIZING=1, which sizes
# it too off the branches to its port registers (tried at the tree stage)
export SANETSCH_LINK_SIZING ?= 0
# The link tree's leaf buffers are sized down to buf_8 where their loads allow
# in the routed repair stage (flow/eco.tcl); SANETSCH_LINK_LEAF_SIZING=1 does
# it at the tree stage, which left the global route over capacity in r32-tree
export SANETSCH_LINK_LEAF_SIZING ?= 0
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250
export SKIP_CTS_REPAIR_TIMING = 1
# Hold repair aims 0.1 ns above zero, since 0.05 left one SRAM address pin
# 9 ps short at sign-off's fast corner in r07-release
export HOLD_SLACK_MARGIN = 0.1
# Repair aims above zero, since r04-route lost 0.6 to 2 ns on long nets
# between the estimates and the extracted routes, and repair_design keeps
# slew and capacitance 20% inside the limits for the same reason
export SETUP_SLACK_MARGIN = 0.2
# Gate cloning copied clock gates after the tree in r05-freeze, and the
# copies drove 16 registers with no tree below them
export SKIP_GATE_CLONING = 1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Antenna repair after global routing runs in the hook with a ratio margin,
# so the flow's own pass, which has none, is skipped
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
# The hook first repairs slew and capacitance once more on the global routes,
# after the flow's last legalisation moved drivers away from their nets
# (runs/r14-lanes.rst: the SRAM pin misses of r14 went away in g2)
export SANETSCH_GRT_REDESIGN ?= 1
# Each repair after detailed routing reroutes the whole chip (8 to 10
# minutes); r04-route and r05-freeze left the same single net after five.
# Two rounds left one net over the limit in r22-first, so four are allowed.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 4

# Decap before detailed routing, and plain fill after it
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
export FILL_CELLS = sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_FILLCELL_TCL = $(FLOW_DIR)/unique_names.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
