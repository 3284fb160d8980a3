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

# Constraints: the func mode, read in this order, with the scan controls
# left free (flow/scan_free.sdc)
export LMEM_SDC_FILES = $(LMEM_ROOT)/constraints/lmem_tile_func.sdc \
                        $(LMEM_ROOT)/constraints/lmem_tile_io.sdc \
                        $(LMEM_ROOT)/constraints/lmem_tile_scan.sdc \
                        $(LMEM_FLOW)/scan_free.sdc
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

# Parasitics fitted to the sign-off extraction (flow/rc.tcl). The final
# report extracts once, so its rules carry the slow corner's capacitance. The
# platform's config.mk sets RCX_RULES after this file is read, hence the
# override.
export LAYER_PARASITICS_FILE = $(LMEM_FLOW)/rc.tcl
override export RCX_RULES := $(shell python3 $(LMEM_FLOW)/rcx_rules.py --scale 1.12 \
  --rules $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
  --output $(WORK_HOME)/rcx/sg13g2_max.rules)
ifeq ($(RCX_RULES),)
$(error flow/rcx_rules.py wrote no rules file)
endif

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
# Links whose mailbox control registers stand by their pins
# (flow/mailbox_anchors.tcl), any of n, e and w, and a third setup repair
# where the second strings new rebuffer chains (flow/rebuffer.tcl). Both are
# off in release 1.0's flow (runs/margin.rst).
export LMEM_MAILBOX_ANCHORS ?=
export LMEM_REPAIR_NEW_CHAINS ?= 0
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
# Repairs aim 20% inside the slew and capacitance limits: run 12a's global
# route estimate found 37 slew misses where sign-off's extraction found 268
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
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
# SRAM lead aimed at the middle of design review R13's 0.5 to 0.75 ns. With
# the platform's RC, run 12a lost up to 0.19 ns of it between the tree and
# sign-off; with the fitted RC the estimate is the extraction's.
export LMEM_SRAM_CLOCK_LEAD = 0.65
export LMEM_GATE_FANOUT = 8
# Hold margin: the estimate is up to 0.07 ns optimistic against the
# extraction, and grounded metal fill cost up to 0.08 ns more (run 12a)
export HOLD_SLACK_MARGIN = 0.1

# Routing: spare groups before global routing, decap before detailed routing,
# filler alone in what is left
# The first global route may end with overflow so that its report shows where;
# the flow's later incremental routes stop on any (GRT-0116), and detailed
# routing starts only from a route without overflow
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export PRE_DETAIL_ROUTE_TCL = $(LMEM_FLOW)/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
