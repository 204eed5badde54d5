# Shilka-EVB: build, test and sign-off

SHELL := /bin/bash
LEVELS := evb_group shilka_evb
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: all ci bench mutants early model cases help

all: place-evb_group place-shilka_evb

include flow/flow.mk
-include model/protocol/model.mk

# Test inputs written by the reference model
cases:
	python3 model/gen_cases.py
	python3 model/gen_top_cases.py

# Function checks of both levels
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-bench/$$level || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff-mutants/$$level || exit 1; \
	done

# Constraints of both levels before routing
early: $(GROUP_DIR)/3_1_gpl.odb $(TOP_DIR)/1_synth.v
	$(SIGNOFF) run signoff/evb_group.toml -j $(SIGNOFF_CORES) --early $(GROUP_DIR)/3_1_gpl.odb --out build/signoff-early/evb_group
	$(SIGNOFF) run signoff/shilka_evb.toml -j $(SIGNOFF_CORES) --early $(TOP_DIR)/1_synth.v --out build/signoff-early/shilka_evb

# The landing check
ci: bench mutants ci-flow early check-floorplan check-withdrawn-macro
