# Marinduque-LMEM tile: function checks, flow and sign-off
SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/lmem_tile.toml

.PHONY: all ci bench function model signoff clean-ci

all: bench

# Testbench, design description and lock through the sign-off command
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Testbench with coverage and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Murphi models, outside CI
model:
	$(MAKE) -C model/murphi

# Every step that CI runs, with a pass/fail count at the end
ci:
	bash scripts/ci_steps.sh

include flow/flow.mk
