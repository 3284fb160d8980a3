# Hand-off views of lmem_tile from the final database of FLOW_VARIANT

VIEWS_DIR ?= $(FLOW_WORK)/views/$(FLOW_VARIANT)
VIEWS_ODB ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS ?= $(FLOW_RESULTS)/6_filled.gds
# Sign-off's SPEF in place of the extraction, from a sign-off run of the same
# database (for example VIEWS_SIGNOFF=build/signoff/lmem_tile)
VIEWS_SIGNOFF ?=
VIEWS_THREADS ?= 3
VIEWS_TOPMETAL2 ?= bands
VIEWS_PYTHON ?= python3
VIEWS_OPENROAD = timeout 3600 openroad -exit -no_init -threads $(VIEWS_THREADS)
VIEWS_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_PYTHON=$(VIEWS_PYTHON) \
            VIEWS_TOPMETAL2=$(VIEWS_TOPMETAL2) LMEM_FLOW=$(CURDIR)/flow FLOW_VARIANT=$(FLOW_VARIANT)
VIEWS_FAULT_DIR = $(VIEWS_DIR)/fault
# The flow's own settings, read in a work folder of the views' own. Reading
# flow/config.mk writes the extraction rules there too (RCX_RULES).
VIEWS_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
             WORK_HOME=$(abspath $(VIEWS_DIR))/logs/orfs
CHECK_VIEWS = $(VIEWS_PYTHON) scripts/check_views --threads $(VIEWS_THREADS) --topmetal2 $(VIEWS_TOPMETAL2)

# One step of make views, its log kept and its time printed
define views_step
@start=$$(date +%s); \
if ! $(2) > $(VIEWS_DIR)/logs/$(1).log 2>&1; then \
  tail -20 $(VIEWS_DIR)/logs/$(1).log; echo "views: $(1) failed, see $(VIEWS_DIR)/logs/$(1).log"; exit 1; \
fi; \
echo "views: $(1) $$(( $$(date +%s) - start )) s"
endef

.PHONY: views views-commit check-views check-views-fault

# GDS, LEF, Liberty at each corner, netlists, SPEF and the SDC of each mode.
# openroad sessions run one at a time.
views:
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	$(call views_step,settings,$(VIEWS_ORFS) print-TECH_LEF print-SLOW_LIB_FILES print-TYP_LIB_FILES print-FAST_LIB_FILES print-RCX_RULES)
	$(call views_step,sources,$(VIEWS_PYTHON) flow/views/sources.py --odb $(VIEWS_ODB) --gds $(VIEWS_GDS) \
	  $(if $(VIEWS_SIGNOFF),--signoff $(VIEWS_SIGNOFF)) --settings $(VIEWS_DIR)/logs/settings.log --out $(VIEWS_DIR))
	$(if $(VIEWS_SIGNOFF),,$(call views_step,extract,$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/extract.tcl))
	$(call views_step,abstract,$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/abstract.tcl)
	$(call views_step,model_slow,$(VIEWS_ENV) VIEWS_CORNER=slow $(VIEWS_OPENROAD) flow/views/timing_model.tcl)
	$(call views_step,model_typ,$(VIEWS_ENV) VIEWS_CORNER=typ VIEWS_NETLIST=1 $(VIEWS_OPENROAD) flow/views/timing_model.tcl)
	$(call views_step,model_fast,$(VIEWS_ENV) VIEWS_CORNER=fast $(VIEWS_OPENROAD) flow/views/timing_model.tcl)
	$(call views_step,sdc_func,$(VIEWS_ENV) VIEWS_MODE=func $(VIEWS_OPENROAD) flow/views/mode_sdc.tcl)
	$(call views_step,sdc_shift,$(VIEWS_ENV) VIEWS_MODE=shift $(VIEWS_OPENROAD) flow/views/mode_sdc.tcl)
	$(call views_step,sdc_bist,$(VIEWS_ENV) VIEWS_MODE=bist $(VIEWS_OPENROAD) flow/views/mode_sdc.tcl)
	@cd $(VIEWS_DIR) && ls -l lmem_tile*

# The first steps of make views alone: the SPEF at each corner, which is all
# that an ECO pass reads of the database before it
.PHONY: views-spef
views-spef:
	@rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/logs
	$(call views_step,settings,$(VIEWS_ORFS) print-TECH_LEF print-SLOW_LIB_FILES print-TYP_LIB_FILES print-FAST_LIB_FILES print-RCX_RULES)
	$(call views_step,sources,$(VIEWS_PYTHON) flow/views/sources.py --odb $(VIEWS_ODB) --gds $(VIEWS_GDS) \
	  --settings $(VIEWS_DIR)/logs/settings.log --out $(VIEWS_DIR))
	$(call views_step,extract,$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/extract.tcl)
	@cd $(VIEWS_DIR) && ls -l lmem_tile*.spef

# SPEF at the slow and fast corners with the filled GDS's metal fill tied to
# ground, after make views or make views-spef
.PHONY: views-fill-spef
views-fill-spef:
	test -f $(VIEWS_DIR)/sources.tcl
	$(call views_step,fill_shapes,$(PYTHON_EXE) flow/fill_shapes.py --gds $(VIEWS_GDS) --output $(VIEWS_DIR)/fill_shapes.txt)
	$(call views_step,fill_extract,$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/views/fill_spef.tcl)
	@cd $(VIEWS_DIR) && ls -l lmem_tile_fill_*.spef

# The committed LEF and Liberty, from the views just built
views-commit:
	cp $(VIEWS_DIR)/lmem_tile.lef $(addprefix $(VIEWS_DIR)/lmem_tile_,slow.lib typ.lib fast.lib) views/

check-views:
	$(CHECK_VIEWS) --views $(VIEWS_DIR) --odb $(VIEWS_ODB) --work $(VIEWS_DIR)/check

# A copy of the views with the west link's valid pin moved to the north edge,
# a Metal3 obstruction in the keep-out and the fast SPEF in place of the
# typical one must fail on exactly the pin's edge, the pin's shape against the
# database, the keep-out and the typical SPEF
check-views-fault:
	@rm -rf $(VIEWS_FAULT_DIR) && mkdir -p $(VIEWS_FAULT_DIR)
	$(VIEWS_PYTHON) tests/cases/views_pin_and_keepout.py --views $(VIEWS_DIR) --out $(VIEWS_FAULT_DIR)/views
	@if $(CHECK_VIEWS) --views $(VIEWS_FAULT_DIR)/views --odb $(VIEWS_ODB) --work $(VIEWS_FAULT_DIR)/check --no-timing \
	    > $(VIEWS_FAULT_DIR)/check.txt; then \
	  cat $(VIEWS_FAULT_DIR)/check.txt; echo "check_views passed bad views"; exit 1; \
	fi
	@grep '^FAIL' $(VIEWS_FAULT_DIR)/check.txt
	@test "$$(grep -c '^FAIL' $(VIEWS_FAULT_DIR)/check.txt)" = 4
	@grep -q '^FAIL  every signal pin on its planned edge (mbx_w_in_valid on north edge)' $(VIEWS_FAULT_DIR)/check.txt
	@grep -q "^FAIL  every pin's layers and shapes as in the database (mbx_w_in_valid)" $(VIEWS_FAULT_DIR)/check.txt
	@grep -q '^FAIL  no obstruction below TopMetal2 in the keep-out (Metal3)' $(VIEWS_FAULT_DIR)/check.txt
	@grep -q "^FAIL  typ SPEF: every net's capacitance 0.8929 times the slow corner's" $(VIEWS_FAULT_DIR)/check.txt
	@echo "check_views failed on the bad views, as it must"
