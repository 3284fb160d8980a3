# Physical flow of lmem_tile on ORFS, from RTL through placement

FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/lmem_tile/base
# Database that the checks read: CI stops at global placement
CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)

.PHONY: synth floorplan global-place place cts congestion check-floorplan check-floorplan-fault flow-early placed-picture

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Through global placement and scan stitching, with the flow's own checks
global-place:
	$(ORFS) 3_3_place_gp

place:
	$(ORFS) place

cts:
	$(ORFS) cts

# Global route of the placed database and a picture of its overflow
congestion:
	PLACED_ODB=$(FLOW_RESULTS)/3_place.odb PLACED_SDC=$(FLOW_RESULTS)/3_place.sdc CONGESTION_REPORT=$(FLOW_WORK)/congestion.rpt \
	  openroad -exit -no_init -threads 4 flow/congestion.tcl > $(FLOW_WORK)/congestion.log
	grep -A12 'Final congestion report' $(FLOW_WORK)/congestion.log
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def' > $(FLOW_WORK)/write_def.tcl
	openroad -exit -no_init $(FLOW_WORK)/write_def.tcl
	DEF=$(FLOW_WORK)/3_place.def REPORT=$(FLOW_WORK)/congestion.rpt PNG=$(CURDIR)/runs/lmem_tile_congestion.png \
	  klayout -zz -r flow/congestion_picture.py

# Floorplan and scan targets on the placed database
check-floorplan:
	PLACED_ODB=$(CHECK_ODB) openroad -exit -no_init -threads 4 scripts/check_floorplan

# The same check on a database with a misplaced macro and pin must fail, on
# exactly those two faults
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
	@echo "check_floorplan failed on the bad floorplan, as it must"

# Constraints and placement through the sign-off command
flow-early:
	signoff run signoff/lmem_tile.toml --early $(CHECK_ODB) --out $(FLOW_WORK)/early

placed-picture:
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/3_place.def' > $(FLOW_WORK)/write_def.tcl
	openroad -exit -no_init $(FLOW_WORK)/write_def.tcl
	DEF=$(FLOW_WORK)/3_place.def PNG=$(CURDIR)/runs/lmem_tile_placed.png klayout -zz -r flow/picture.py
