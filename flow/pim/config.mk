export DESIGN_NAME = pim
export DESIGN_NICKNAME = pim
export PLATFORM = ihp-sg13g2

export PIM_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PIM_FLOW = $(PIM_ROOT)/flow

# sram views from the kit
sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(sram_dir)/lef/$(sram).lef
export ADDITIONAL_GDS = $(sram_dir)/gds/$(sram).gds
# the flow reads copies of the sram timing views whose input slew limits are 70% of the
# kit's, so that repair before routing leaves room for the long store nets in the channels.
# Sign-off reads the kit's own views
sram_copies = $(PIM_ROOT)/build/lib
sram_views = slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
$(foreach view,$(sram_views),$(if $(shell mkdir -p $(sram_copies) && \
  python3 $(PIM_ROOT)/flow/pim/sram_limits.py $(sram_dir)/lib/$(sram)_$(view).lib \
  $(sram_copies)/$(sram)_$(view).lib 0.7 && mv $(sram_copies)/$(sram)_$(view).lib.tmp \
  $(sram_copies)/$(sram)_$(view).lib && echo done),,$(error sram view $(view) not copied)))
export ADDITIONAL_SLOW_LIBS = $(sram_copies)/$(sram)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(sram_copies)/$(sram)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(sram_copies)/$(sram)_typ_1p20V_25C.lib
export CORNERS = slow fast

# synthesis
# PIM_SOURCE may name a copy of the rtl and design.json, so that a trial run is not
# restarted by edits made while it runs
export PIM_SOURCE ?= $(PIM_ROOT)
pim_files := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PIM_SOURCE)/design.json)
export VERILOG_FILES ?= $(addprefix $(PIM_SOURCE)/,$(pim_files))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(PIM_FLOW)/pim/synth_keep.tcl
export SDC_FILE = $(PIM_ROOT)/constraints/flow.sdc
export PIM_SDC = $(SDC_FILE)
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.625
# the outline is fixed in floorplan.tcl, which ORFS sources as a footprint script, so the
# kit's pad views must stay out of the libraries
export FOOTPRINT_TCL = $(PIM_FLOW)/pim/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(PIM_FLOW)/pim/scan.tcl
export IO_CONSTRAINTS = $(PIM_FLOW)/pim/pins.tcl
export PDN_TCL = $(PIM_FLOW)/pim/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(PIM_FLOW)/pim/place.tcl
export POST_GLOBAL_PLACE_TCL = $(PIM_FLOW)/pim/global_place.tcl
export POST_RESIZE_TCL = $(PIM_FLOW)/pim/resize.tcl

# timing repair
# setup lost 0.4 ns between the repair after the tree and sign-off in the first full builds
# (the extracted store nets and the trunks' routed delay), so repair after the tree and on
# the global routes keeps that much in hand; slew and capacitance keep 20% for the same
# reason
export SETUP_SLACK_MARGIN = 0.4
export HOLD_SLACK_MARGIN = 0.05
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
# the library's fanout limit of 8 holds on clock nets too. CTS_ARGS replaces the stock
# flags, so the cluster size and buffer distance go through it with the root buffer
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -root_buf sg13g2_buf_16 -dont_use_dummy_load
# the placed trunk, macro branches and register taps are built before the tree builder,
# which then fills in only the gated nets that the hook adds to CTS_ARGS
export PRE_CTS_TCL = $(PIM_FLOW)/pim/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PIM_FLOW)/pim/clock.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PIM_FLOW)/pim/route.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# fillers go in after detailed routing, where antenna repair still needs free sites for its
# diodes; the list holds no decap cell
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
