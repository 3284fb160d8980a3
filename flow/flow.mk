# Physical flow of lmem_tile on ORFS, from RTL through placement

FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lmem_tile/$(FLOW_VARIANT)
# Database that the checks read: CI stops at global placement
CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)
# Thread counts, pinned apart from NUM_CORES (detailed routing and after).
# Synthesis, floorplan, placement and the tree gave byte-identical databases
# at 4 and 8 threads (runs 15 and 15-p8), so they take PLACE_CORES = 8. Global
# route at 8 gave the same log as at 4 but another database, so it stays at
# the 4 of runs 13c to 15.
PLACE_CORES ?= 8
GRT_CORES ?= 4
ORFS_PLACE = $(ORFS) NUM_CORES=$(PLACE_CORES)
ORFS_GRT = $(ORFS) NUM_CORES=$(GRT_CORES)
STAGE = ORFS="$(ORFS)" FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) bash flow/stage.sh
STAGE_PLACE = ORFS="$(ORFS_PLACE)" FLOW_WORK=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) bash flow/stage.sh
export FLOW_VARIANT

# Setup and hold bars of the sign-off run, from which the ECO's aims and the
# fill's threshold follow (Specification of the local memory tile, Margins)
MARGINS = signoff/lmem_tile.margins.toml
margin = $(shell python3 -c 'import tomllib; print({goal["figure"]: goal["min"] for goal in tomllib.load(open("$(MARGINS)", "rb"))["goal"]}["$(1)"])')
SETUP_BAR := $(call margin,setup_slack_ns)
HOLD_BAR := $(call margin,hold_slack_ns)
ifeq ($(strip $(SETUP_BAR)),)
$(error no setup_slack_ns goal in $(MARGINS))
endif
ifeq ($(strip $(HOLD_BAR)),)
$(error no hold_slack_ns goal in $(MARGINS))
endif
export LMEM_SETUP_BAR := $(SETUP_BAR)
export LMEM_HOLD_BAR := $(HOLD_BAR)

# Inputs of each stage, whose content decides whether it runs again
SYNTH_INPUTS = design.json $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) flow/scan_free.sdc flow/rc.tcl flow/rcx_rules.py flow/config.mk
FLOORPLAN_INPUTS = $(addprefix flow/,size.tcl checks.tcl scan_replace.tcl floorplan.tcl mailbox_anchors.tcl rows.tcl pdn.tcl feed_pins.tcl tracks.tcl)
PLACE_INPUTS = $(addprefix flow/,resize.tcl repair_place.tcl scan_stitch.tcl scan_domains.tcl check_place.tcl fastroute.tcl)
CTS_INPUTS = $(addprefix flow/,cts_macros.tcl clock_gates.tcl cts.tcl port_clock.tcl rebuffer.tcl)
ROUTE_INPUTS = $(addprefix flow/,pre_global_route.tcl route_repair.tcl global_route.tcl spares.tcl decap.tcl)
FINISH_INPUTS = flow/stage.sh

.PHONY: synth floorplan global-place place cts route finish congestion check-floorplan check-floorplan-fault flow-early placed-picture routed-picture \
        scan-shift scan-shift-fault check-clock check-clock-fault check-ir check-ir-fault check-layout check-layout-fault fill-gds check-fill check-fill-fault

synth:
	$(STAGE_PLACE) synth none $(SYNTH_INPUTS)

floorplan: synth
	$(STAGE_PLACE) floorplan synth $(FLOORPLAN_INPUTS)

# Through global placement and scan stitching, with the flow's own checks
global-place: floorplan
	$(ORFS) 3_3_place_gp

place: floorplan
	$(STAGE_PLACE) place floorplan $(PLACE_INPUTS)

cts: place
	$(STAGE_PLACE) cts place $(CTS_INPUTS)

route: cts
	FIRST_TARGET=5_1_grt ORFS_FIRST="$(ORFS_GRT)" $(STAGE) route cts $(ROUTE_INPUTS)

finish: route
	$(STAGE) finish route $(FINISH_INPUTS)

# Global route of the placed database and a picture of its overflow
congestion:
	rm -f $(FLOW_WORK)/congestion.rpt
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb PLACED_SDC=$(FLOW_RESULTS)/3_place.sdc CONGESTION_REPORT=$(FLOW_WORK)/congestion.rpt \
	  openroad -exit -no_init -threads 4 flow/congestion.tcl > $(FLOW_WORK)/congestion.log
	grep -A12 'Final congestion report' $(FLOW_WORK)/congestion.log
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def' > $(FLOW_WORK)/write_def.tcl
	openroad -exit -no_init $(FLOW_WORK)/write_def.tcl
	DEF=$(FLOW_WORK)/3_place.def REPORT=$(FLOW_WORK)/congestion.rpt PNG=$(CURDIR)/runs/lmem_tile_congestion.png \
	  klayout -zz -r flow/congestion_picture.py

# Floorplan and scan targets on the placed database
check-floorplan:
	PLACED_ODB=$(CHECK_ODB) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb openroad -exit -no_init -threads 4 scripts/check_floorplan

# The same check on a database with a misplaced macro and pin must fail on
# those two faults, and on one with a row beside a macro on that row alone
check-floorplan-fault:
	@rm -rf $(FLOW_WORK)/fault && mkdir -p $(FLOW_WORK)/fault
	IN_ODB=$(CHECK_ODB) OUT_ODB=$(FLOW_WORK)/fault/3_place.odb \
	  openroad -exit -no_init -threads 4 tests/cases/move_macro_and_pin.tcl
	@if PLACED_ODB=$(FLOW_WORK)/fault/3_place.odb FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb \
	    openroad -exit -no_init -threads 4 scripts/check_floorplan > $(FLOW_WORK)/fault/check.txt; then \
	  cat $(FLOW_WORK)/fault/check.txt; echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep '^FAIL' $(FLOW_WORK)/fault/check.txt
	@grep -q '^FAIL  bank 3 orientation R0' $(FLOW_WORK)/fault/check.txt
	@grep -q '^FAIL  every signal pin on its edge.*mbx_n_in_valid' $(FLOW_WORK)/fault/check.txt
	IN_ODB=$(CHECK_ODB) OUT_ODB=$(FLOW_WORK)/fault/row_beside_macro.odb \
	  openroad -exit -no_init -threads 4 tests/cases/row_beside_macro.tcl
	@if PLACED_ODB=$(FLOW_WORK)/fault/row_beside_macro.odb FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb \
	    openroad -exit -no_init -threads 4 scripts/check_floorplan > $(FLOW_WORK)/fault/row_check.txt; then \
	  cat $(FLOW_WORK)/fault/row_check.txt; echo "check_floorplan passed a row beside a macro"; exit 1; \
	fi
	@grep '^FAIL' $(FLOW_WORK)/fault/row_check.txt
	@test "$$(grep -c '^FAIL' $(FLOW_WORK)/fault/row_check.txt)" = 1
	@grep -q '^FAIL  rows clear of macro NWell by 1.8 um (1 too close) .*g_dbank.*7.*ROW_BESIDE_BANK7' $(FLOW_WORK)/fault/row_check.txt
	@echo "check_floorplan failed on the bad floorplans, as it must"

# Constraints and placement through the sign-off command
flow-early:
	signoff run signoff/lmem_tile.toml --early $(CHECK_ODB) --out $(FLOW_WORK)/early

placed-picture:
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def' > $(FLOW_WORK)/write_def.tcl
	openroad -exit -no_init $(FLOW_WORK)/write_def.tcl
	DEF=$(FLOW_WORK)/3_place.def PNG=$(CURDIR)/runs/lmem_tile_placed.png klayout -zz -r flow/picture.py

# Picture of the routed layout from the final GDS
routed-picture:
	GDS=$(FLOW_RESULTS)/6_final.gds PNG=$(CURDIR)/runs/lmem_tile_routed.png klayout -zz -r flow/layout_picture.py

# Scan shift through every chain, on SCAN_ODB or the newest flow database
scan-shift:
	scripts/scan_shift $(if $(SCAN_ODB),--odb $(SCAN_ODB))

# A cut chain and a chain with its edge order swapped must each fail alone
scan-shift-fault:
	scripts/scan_shift --fault $(if $(SCAN_ODB),--odb $(SCAN_ODB))

# Clock arrival, one corner a session
CLOCK_ODB ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_WORK = $(CURDIR)/build/clock
CHECK_CLOCK = timeout 1800 openroad -exit -no_init -threads 2 scripts/check_clock

check-clock:
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=slow $(CHECK_CLOCK); slow=$$?; \
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=fast $(CHECK_CLOCK); fast=$$?; \
	test $$slow = 0 && test $$fast = 0

# One SRAM hung on its registers' leaf net must fail on that macro alone
check-clock-fault:
	@rm -rf $(CLOCK_WORK)/fault && mkdir -p $(CLOCK_WORK)/fault
	IN_ODB=$(CLOCK_ODB) OUT_ODB=$(CLOCK_WORK)/fault/4_cts.odb SRAM='g_dbank[3].u_bank_port' \
	  openroad -exit -no_init -threads 2 tests/cases/sram_clock_late.tcl
	-CLOCK_ODB=$(CLOCK_ODB) $(CHECK_CLOCK) > $(CLOCK_WORK)/fault/clean.txt
	@if CLOCK_ODB=$(CLOCK_WORK)/fault/4_cts.odb $(CHECK_CLOCK) > $(CLOCK_WORK)/fault/check.txt; then \
	  cat $(CLOCK_WORK)/fault/check.txt; echo "check_clock passed a late SRAM clock"; exit 1; \
	fi
	@grep -q '^pass  g_dbank\[3\]\.u_bank_port\.u_ram\.u_macro clocked' $(CLOCK_WORK)/fault/clean.txt
	@grep '^FAIL  g_dbank\[3\]\.u_bank_port\.u_ram\.u_macro clocked' $(CLOCK_WORK)/fault/check.txt
	@for run in clean check; do \
	  grep -E '^(pass|FAIL)  .*u_macro clocked' $(CLOCK_WORK)/fault/$$run.txt | grep -v 'g_dbank\[3\]' | cut -d' ' -f1,3 > $(CLOCK_WORK)/fault/$$run.verdicts; \
	done
	@diff $(CLOCK_WORK)/fault/clean.verdicts $(CLOCK_WORK)/fault/check.verdicts
	@echo "check_clock failed on g_dbank[3] alone, as it must"

# IR drop at 1.25 times the workload's power
check-ir:
	scripts/ir_scaled build/signoff/lmem_tile/report.json

check-ir-fault:
	@mkdir -p $(CLOCK_WORK)
	scripts/ir_scaled tests/cases/ir_report_within.json
	@if scripts/ir_scaled tests/cases/ir_report_over.json > $(CLOCK_WORK)/ir_over.txt; then \
	  cat $(CLOCK_WORK)/ir_over.txt; echo "ir_scaled passed a drop over the limit"; exit 1; \
	fi
	@grep '^FAIL  worst rail: 2.125%' $(CLOCK_WORK)/ir_over.txt
	@if scripts/ir_scaled tests/cases/ir_report_missing.json > $(CLOCK_WORK)/ir_missing.txt; then \
	  cat $(CLOCK_WORK)/ir_missing.txt; echo "ir_scaled passed a report without the figure"; exit 1; \
	fi
	@grep '^FAIL  no ir_drop_pct figure' $(CLOCK_WORK)/ir_missing.txt
	@echo "ir_scaled failed on both bad reports, as it must"

# Decap share, spare reach and spare inputs on the routed database
LAYOUT_ODB ?= $(FLOW_RESULTS)/6_final.odb

check-layout:
	LAYOUT_ODB=$(LAYOUT_ODB) openroad -exit -no_init -threads 2 scripts/check_layout

# The same check on a copy without decap, and on one with a spare group
# removed and a spare input left open, must fail on exactly those faults
check-layout-fault:
	@rm -rf $(FLOW_WORK)/layout_fault && mkdir -p $(FLOW_WORK)/layout_fault
	IN_ODB=$(LAYOUT_ODB) OUT_ODB=$(FLOW_WORK)/layout_fault/no_decap.odb \
	  openroad -exit -no_init -threads 2 tests/cases/remove_decap.tcl
	IN_ODB=$(LAYOUT_ODB) OUT_ODB=$(FLOW_WORK)/layout_fault/no_group.odb \
	  openroad -exit -no_init -threads 2 tests/cases/remove_spare_group.tcl
	@for fault in no_decap no_group; do \
	  if LAYOUT_ODB=$(FLOW_WORK)/layout_fault/$$fault.odb openroad -exit -no_init -threads 2 scripts/check_layout \
	      > $(FLOW_WORK)/layout_fault/$$fault.txt; then \
	    cat $(FLOW_WORK)/layout_fault/$$fault.txt; echo "check_layout passed a bad layout ($$fault)"; exit 1; \
	  fi; \
	done
	@grep '^FAIL' $(FLOW_WORK)/layout_fault/no_decap.txt $(FLOW_WORK)/layout_fault/no_group.txt
	@test "$$(grep -c '^FAIL' $(FLOW_WORK)/layout_fault/no_decap.txt)" = 1
	@grep -q '^FAIL  decap share' $(FLOW_WORK)/layout_fault/no_decap.txt
	@test "$$(grep -c '^FAIL' $(FLOW_WORK)/layout_fault/no_group.txt)" = 2
	@grep -q '^FAIL  every flop within 200 um' $(FLOW_WORK)/layout_fault/no_group.txt
	@grep -q '^FAIL  every spare input tied' $(FLOW_WORK)/layout_fault/no_group.txt
	@echo "check_layout failed on both bad layouts, as it must"

# Metal fill of the final GDS: every layer, TopMetal2 between the chip's bands,
# nothing below TopMetal2 in the keep-out
FILLED_GDS = $(FLOW_RESULTS)/6_filled.gds

# The fill is timing-aware: it keeps its distance from the wires of the nets on
# the worst path to each endpoint with less than FILL_NETS_SLACK ns of setup
# slack at the slow corner without fill, in func and bist (flow/fill_nets.tcl,
# on the extraction of make views-spef into a folder of its own). The
# threshold is the setup bar plus the most that ordinary fill took from a
# path near zero slack, 0.375 ns (runs/fill_timing.rst).
FILL_NETS_SLACK ?= $(shell python3 -c 'print(round($(SETUP_BAR) + 0.375, 3))')
FILL_NETS_WORK = $(FLOW_WORK)/fill_nets/$(FLOW_VARIANT)
FILL_NETS = FILL_NETS_VIEWS=$(FILL_NETS_WORK) FILL_NETS_ODB=$(FLOW_RESULTS)/6_final.odb FILL_NETS_SLACK=$(FILL_NETS_SLACK) \
            timeout 1800 openroad -exit -no_init -threads 1 flow/fill_nets.tcl

fill-gds:
	echo 'read_db $(FLOW_RESULTS)/6_final.odb; write_def $(FLOW_RESULTS)/6_final.def' > $(FLOW_WORK)/write_final_def.tcl
	openroad -exit -no_init $(FLOW_WORK)/write_final_def.tcl
	$(MAKE) --no-print-directory views-spef VIEWS_DIR=$(FILL_NETS_WORK) VIEWS_GDS=$(FLOW_RESULTS)/6_final.gds
	FILL_NETS_MODE=func FILL_NETS_OUT=$(FILL_NETS_WORK)/func.txt $(FILL_NETS) > $(FILL_NETS_WORK)/logs/fill_nets_func.log
	FILL_NETS_MODE=bist FILL_NETS_OUT=$(FILL_NETS_WORK)/bist.txt $(FILL_NETS) > $(FILL_NETS_WORK)/logs/fill_nets_bist.log
	grep -h '^fill_nets:' $(FILL_NETS_WORK)/logs/fill_nets_func.log $(FILL_NETS_WORK)/logs/fill_nets_bist.log
	$(PYTHON_EXE) flow/fill.py --input $(FLOW_RESULTS)/6_final.gds --output $(FILLED_GDS) --def $(FLOW_RESULTS)/6_final.def \
	  --keep-free $(FILL_NETS_WORK)/func.txt --keep-free $(FILL_NETS_WORK)/bist.txt

check-fill:
	$(PYTHON_EXE) scripts/check_fill --def $(FLOW_RESULTS)/6_final.def $(FILLED_GDS)

check-fill-fault:
	$(PYTHON_EXE) scripts/check_fill --fault --work $(FLOW_WORK)/fill_fault --def $(FLOW_RESULTS)/6_final.def $(FILLED_GDS)

# Setup and hold in every mode at the slow and fast corners with the metal
# fill tied to ground (make views-fill-spef), one session each
FILL_TIMING_VIEWS ?= $(FLOW_WORK)/views/$(FLOW_VARIANT)
FILL_TIMING_ODB ?= $(FLOW_RESULTS)/6_final.odb
FILL_TIMING_WORK = $(FLOW_WORK)/fill_timing/$(FLOW_VARIANT)
FILL_TIMING = FILL_TIMING_VIEWS=$(FILL_TIMING_VIEWS) FILL_TIMING_ODB=$(FILL_TIMING_ODB) \
              FILL_TIMING_SETUP_BAR=$(SETUP_BAR) FILL_TIMING_HOLD_BAR=$(HOLD_BAR) \
              timeout 1800 openroad -exit -no_init -threads 1 scripts/check_fill_timing
.PHONY: check-fill-timing check-fill-timing-fault
check-fill-timing:
	@rm -rf $(FILL_TIMING_WORK) && mkdir -p $(FILL_TIMING_WORK)
	@failed=0; for mode in func shift bist; do for corner in slow fast; do \
	  FILL_TIMING_MODE=$$mode FILL_TIMING_CORNER=$$corner $(FILL_TIMING) > $(FILL_TIMING_WORK)/$$mode.$$corner.txt 2>&1 || failed=1; \
	  grep -E '^(pass|FAIL|info) ' $(FILL_TIMING_WORK)/$$mode.$$corner.txt || { echo "FAIL  $$mode $$corner: no verdict"; failed=1; }; \
	done; done; test $$failed = 0

# With 0.5 ns more setup uncertainty on clk, func setup at the slow corner
# must fail and hold must still pass, and without a hold bar the check must
# fail before it times anything
check-fill-timing-fault:
	@mkdir -p $(FILL_TIMING_WORK)
	@if FILL_TIMING_MODE=func FILL_TIMING_CORNER=slow FILL_TIMING_SDC=tests/cases/clock_uncertainty_up.sdc \
	    $(FILL_TIMING) > $(FILL_TIMING_WORK)/fault.txt 2>&1; then \
	  cat $(FILL_TIMING_WORK)/fault.txt; echo "check_fill_timing passed 0.5 ns more uncertainty"; exit 1; \
	fi
	@grep '^FAIL  func slow setup with fill' $(FILL_TIMING_WORK)/fault.txt
	@grep -q '^pass  func slow hold with fill' $(FILL_TIMING_WORK)/fault.txt
	@if FILL_TIMING_VIEWS=$(FILL_TIMING_VIEWS) FILL_TIMING_ODB=$(FILL_TIMING_ODB) FILL_TIMING_MODE=func FILL_TIMING_CORNER=slow \
	    FILL_TIMING_SETUP_BAR=$(SETUP_BAR) FILL_TIMING_HOLD_BAR= \
	    timeout 1800 openroad -exit -no_init -threads 1 scripts/check_fill_timing > $(FILL_TIMING_WORK)/no_bar.txt 2>&1; then \
	  cat $(FILL_TIMING_WORK)/no_bar.txt; echo "check_fill_timing passed without a hold bar"; exit 1; \
	fi
	@grep '^FAIL  FILL_TIMING_HOLD_BAR is not set to a number' $(FILL_TIMING_WORK)/no_bar.txt
	@echo "check_fill_timing failed on setup alone and without a bar, as it must"

# Timing ECO on the routed database of FLOW_VARIANT (flow/eco.tcl). It reads
# the slow and fast SPEF that make views extracts from the final database
# (equal to the sign-off extraction), or the files that ECO_SPEF_SLOW and
# ECO_SPEF_FAST name. The result is the flow variant ECO_VARIANT
# (FLOW_VARIANT_eco by default), which the flow's own report and GDS steps
# finish, and fill-gds-eco fills:
# make views eco fill-gds-eco
# make signoff runs three passes, each on the one before.
ECO_VARIANT ?= $(FLOW_VARIANT)_eco
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lmem_tile/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/lmem_tile/$(ECO_VARIANT)
ECO_SPEF_SLOW ?= $(FLOW_WORK)/views/$(FLOW_VARIANT)/lmem_tile_slow.spef
ECO_SPEF_FAST ?= $(FLOW_WORK)/views/$(FLOW_VARIANT)/lmem_tile_fast.spef

.PHONY: eco fill-gds-eco
eco:
	test -n "$(ECO_SPEF_SLOW)" && test -f "$(ECO_SPEF_SLOW)" && test -n "$(ECO_SPEF_FAST)" && test -f "$(ECO_SPEF_FAST)"
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $(ECO_RESULTS)/6_1_fill.* $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_filled.gds
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	ECO_INPUT_ODB=$(FLOW_RESULTS)/6_final.odb \
	ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)) \
	ECO_OUTPUT_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_OUTPUT_SDC=$(ECO_RESULTS)/6_1_fill.sdc \
	ECO_CONGESTION_REPORT=$(ECO_REPORTS)/eco_congestion.rpt ECO_DRC_REPORT=$(ECO_REPORTS)/eco_drc.rpt \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

fill-gds-eco:
	$(MAKE) --no-print-directory fill-gds FLOW_VARIANT=$(ECO_VARIANT)

# Hand-off result tables of the sign-off run, written under build/ so that a
# run leaves the checkout alone; handoff-results-commit copies them into
# doc/handoff_results.rst. RUN names the run when the flow variant is not rNN.
HANDOFF_WORK ?= build/handoff
HANDOFF_RESULTS ?= $(HANDOFF_WORK)/handoff_results.rst
HANDOFF_SIGNOFF ?= build/signoff/lmem_tile
.PHONY: handoff-results handoff-results-commit handoff-results-fault
handoff-results:
	mkdir -p $(dir $(HANDOFF_RESULTS))
	scripts/handoff_results $(if $(RUN),--run "$(RUN)") --work $(HANDOFF_WORK) --output $(HANDOFF_RESULTS) $(HANDOFF_SIGNOFF)

handoff-results-commit:
	cp $(HANDOFF_RESULTS) doc/handoff_results.rst

# The same on copies of the sign-off folder without the VSS branch currents and
# without a BIST verdict, which must fail and leave their output alone
handoff-results-fault:
	scripts/handoff_results --fault --work $(HANDOFF_WORK) $(HANDOFF_SIGNOFF)
