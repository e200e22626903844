# alcove-fpe flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = alcove_fpe
export DESIGN_NICKNAME = alcove_fpe
export NUM_CORES ?= 8

# Design sources
DESIGN_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json)
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/alcove_fpe_flow.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# Memories and pads
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
         RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(IHP_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(IHP_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(IHP_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(IHP_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                        $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(IHP_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(IHP_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                       $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

# Map against the slow corner, where the design must close
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Floorplan and pad ring
export DIE_AREA = 0 0 3370 2300
# Core for 52% utilization of standard cells and macros on the placed design (3_place)
export CORE_AREA = 360 427.14 3010.08 1871.1
export FOOTPRINT_TCL = $(FLOW_DIR)/pad.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/keep.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl

# Macros, rows and grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/connect.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/corner_rc.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/corner_rc.tcl
export PLACE_DENSITY = 0.60
export FLOW_DIR_PROJECT = $(FLOW_DIR)
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
# The place stage drops VERILOG_FILES, and the gate placement counts the gates in the RTL
export GATE_PLACE_SOURCES = $(VERILOG_FILES)
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/post_detail_place.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Clock tree and repair
# Liberty's fanout limit of 8 binds every clock net, the leaves too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Root: two 100 um trunk segments and two buf_8 inputs, 48 fF, in 60 ps at the slow corner
export CTS_BUF_CELL = sg13g2_buf_8
# Leaves: eight sdfrbpq_1 clock pins (22 fF) and up to 21 fF of leaf wire in 95 ps at the slow
# corner, where buf_2 would reach 150 ps
export CTS_SINK_BUF = sg13g2_buf_4
# Trunk: buf_8 at branch points with long segments, buf_4 on the short ones. The hook after the
# tree sets the SRAM gates' leaves to buf_8 (flow/cts.tcl gives the reason).
export CTS_BUF_LIST = sg13g2_buf_4 sg13g2_buf_8
# CTS_ARGS replaces the stock argument list, so the cluster size and buffer distance come again.
# The tree builder balances the tree above each gate against the gate's own insertion delay,
# with the ungated sinks (this OpenROAD has made -balance_levels obsolete).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -buf_list {$(CTS_BUF_LIST)} -root_buf $(CTS_BUF_CELL) \
  -sink_clustering_buffer $(CTS_SINK_BUF)
export HOLD_SLACK_MARGIN = 0.05
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# Routing, fill and antennas
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl
# Fill without decap cells, which break the Metal1 spacing rule M1.b beside some cells
# Each filler carries three Activ ties whatever its width, and 440,000 one- and two-site fillers
# held half of the die's contacts in run fill-2, where the kit's latch-up rules had not ended
# after 80 minutes. The wide fillers cut the Activ shapes of a 500 um window by 42% and its
# latch-up run from 142 to 57 s.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
