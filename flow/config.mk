# ORFS configuration of lmem_tile

export DESIGN_NAME = lmem_tile
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT ?= base

LMEM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export LMEM_FLOW := $(LMEM_ROOT)/flow
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
DATA_MACRO := RM_IHPSG13_2P_512x32_c2_bm_bist
FETCH_MACRO := RM_IHPSG13_1P_256x48_c2_bm_bist

# Runs repeat exactly only at a fixed thread count
export NUM_CORES ?= 8

# Sources
export VERILOG_FILES = $(addprefix $(LMEM_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LMEM_ROOT)/design.json"))["files"]))'))
export SYNTH_HDL_FRONTEND = slang
ifneq ($(ITR_DEPTH),)
export VERILOG_TOP_PARAMS = ITR_DEPTH $(ITR_DEPTH)
endif

# Constraints: the func mode, read in this order
export LMEM_SDC_FILES = $(LMEM_ROOT)/constraints/lmem_tile_func.sdc \
                        $(LMEM_ROOT)/constraints/lmem_tile_io.sdc \
                        $(LMEM_ROOT)/constraints/lmem_tile_scan.sdc
export SDC_FILE = $(LMEM_FLOW)/lmem_tile.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8333

# SRAM views, both of them from the PDK
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(DATA_MACRO).lef \
                         $(SRAM_VIEWS)/lef/$(FETCH_MACRO).lef
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(DATA_MACRO)_typ_1p20V_25C.lib \
                             $(SRAM_VIEWS)/lib/$(FETCH_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(DATA_MACRO)_slow_1p08V_125C.lib \
                              $(SRAM_VIEWS)/lib/$(FETCH_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(DATA_MACRO)_fast_1p32V_m55C.lib \
                              $(SRAM_VIEWS)/lib/$(FETCH_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(DATA_MACRO).gds \
                        $(SRAM_VIEWS)/gds/$(FETCH_MACRO).gds
export CORNERS = slow fast

# Synthesis
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0

# Floorplan. flow/size.tcl shares the tie cells, which the stock repair
# would split again.
export SKIP_REPAIR_TIE_FANOUT = 1
export LMEM_UTILIZATION = 52
export LMEM_WEST_BAND = 700
export LMEM_CHANNEL = 150
export LMEM_COLUMN_GAP = 50
export LMEM_ROW_GAP = 2
export LMEM_CHANNEL_MOUTH = 40
export LMEM_KEEPOUT = 150
export LMEM_FETCH_MARGIN = 60
export LMEM_FETCH_GAP = 70
export LMEM_LOADER_CORRIDOR = 320
export CORE_MARGIN = 24
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(LMEM_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(LMEM_FLOW)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LMEM_FLOW)/pre_global_route.tcl
export PRE_FLOORPLAN_TCL = $(LMEM_FLOW)/size.tcl
export POST_FLOORPLAN_TCL = $(LMEM_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(LMEM_FLOW)/rows.tcl
export PDN_TCL = $(LMEM_FLOW)/pdn.tcl
export POST_PDN_TCL = $(LMEM_FLOW)/feed_pins.tcl

# Placement
export PLACE_DENSITY ?= 0.50
export GPL_TIMING_DRIVEN ?= 1
export PRE_RESIZE_TCL = $(LMEM_FLOW)/resize.tcl
export POST_RESIZE_TCL = $(LMEM_FLOW)/repair_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LMEM_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LMEM_FLOW)/check_place.tcl

# Clock tree: the SDC is read again once the tree is built
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LMEM_FLOW)/cts_macros.tcl
export POST_CTS_TCL = $(LMEM_FLOW)/cts.tcl
export LMEM_SRAM_CLOCK_LEAD = 0.6
export LMEM_GATE_FANOUT = 8
export HOLD_SLACK_MARGIN = 0.05

# Routing: spare groups before global routing, decap before detailed routing,
# filler alone in what is left
# The first global route may end with overflow so that its report shows where;
# the flow's later incremental routes stop on any (GRT-0116), and detailed
# routing starts only from a route without overflow
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_DETAIL_ROUTE_TCL = $(LMEM_FLOW)/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
