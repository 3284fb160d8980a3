# Marinduque-LMEM tile: function checks, flow and sign-off
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/lmem_tile.toml
FOUR_STATE_NETLIST ?= build/flow/results/ihp-sg13g2/lmem_tile/base/6_final.v

.PHONY: all ci bench function model signoff clean-ci \
        bist-bench neighbor-reset neighbor-reset-fault four-state four-state-fault four-state-netlist

all: bench

# Testbench, design description and lock through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Testbench with coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# BIST testbench, every run
bist-bench:
	scripts/bist_bench

# Two tiles on one link, one reset in mid-transfer (design review R9)
neighbor-reset:
	scripts/neighbor_reset

neighbor-reset-fault:
	scripts/neighbor_reset --fault

# Four-state simulation: no control output unknown after reset
four-state:
	scripts/four_state

four-state-fault:
	scripts/four_state --fault

four-state-netlist:
	scripts/four_state --netlist $(FOUR_STATE_NETLIST)

# Murphi models, outside CI
model:
	$(MAKE) -C model/murphi

# Every step that CI runs, with a pass/fail count at the end
ci:
	bash scripts/ci_steps.sh

# Both configurations from a clean checkout: the flow of this checkout to a
# filled GDS with signoff/lmem_tile.toml, and the read answer ECO on release
# 1.0 with signoff/lmem_tile_eco.toml, side by side, each with its sign-off
# run, its own checks and a pass/fail count. Hours; outside CI.
signoff:
	mkdir -p build/eco
	bash eco/signoff_eco.sh > build/eco/signoff_eco.log 2>&1 & eco=$$!; \
	bash scripts/signoff_steps.sh; flow=$$?; \
	wait $$eco; eco_status=$$?; \
	echo "=== signoff/lmem_tile_eco.toml (make signoff-eco, build/eco/signoff_eco.log)"; \
	grep -E '^(--- |[0-9]+ passed)' build/eco/signoff_eco.log; \
	echo "signoff/lmem_tile.toml: exit $$flow, signoff/lmem_tile_eco.toml: exit $$eco_status"; \
	[ $$flow -eq 0 ] && [ $$eco_status -eq 0 ]

include flow/flow.mk
include flow/views.mk
include eco/eco.mk
