# Shilka-EVB: build, test and sign-off

SHELL := /bin/bash
LEVELS := evb_group shilka_evb
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: all ci bench mutants early cases pictures

all: place-evb_group place-shilka_evb

include flow/flow.mk
include scripts/checks.mk
include scripts/topmetal2_spacing.mk
include scripts/antenna_gds.mk
include scripts/pin_order.mk
include scripts/memory_map.mk
include scripts/walk_seq.mk
include scripts/reg_port.mk
include scripts/handoff.mk
include scripts/correlation.mk
-include model/protocol/model.mk
-include flow/shilka_evb/backend.mk
include scripts/clock_power.mk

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
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only coverage,mutants --out build/signoff-mutants/$$level || exit 1; \
	done

# Constraints of both levels before routing: the placed partition and the
# synthesized top
early: $(GROUP_DIR)/3_place.odb $(TOP_DIR)/1_synth.v
	$(SIGNOFF) run signoff/evb_group.toml -j $(SIGNOFF_CORES) --early $(GROUP_DIR)/3_place.odb --out build/signoff-early/evb_group
	$(SIGNOFF) run signoff/shilka_evb.toml -j $(SIGNOFF_CORES) -D partition_views=build/evb_group/abstract \
	  --early $(TOP_DIR)/1_synth.v --out build/signoff-early/shilka_evb

# The landing check, the README's test command
ci: bench mutants ci-flow early check-floorplan test-check-floorplan test-check-withdrawn-macro \
    check-scan-shift test-check-scan-shift check-xprop test-check-xprop check-event-counter test-check-event-counter \
    test-flat-timing \
    test-check-topmetal2-gds test-check-antenna-gds check-memory-map test-check-memory-map test-correlation test-clock-power \
    check-walk-seq-counts test-check-walk-seq-counts check-reg-port-resets test-check-reg-port-resets

# Layout pictures for the README and runs/
# Each level's layout is dumped once, and every picture of it is drawn from
# the dump and the RTL's hierarchy.
PICTURE_STAGE ?= 6_final
PICTURE_DIR := build/picture
PICTURE_RTL := $(wildcard rtl/*.sv)
draw_picture = klayout -zz -r scripts/layout_picture.py -rd dump=$< -rd rtl=rtl -rd out=$@

$(PICTURE_DIR)/%.dump: build/%/$(PICTURE_STAGE).odb scripts/layout_dump.tcl flow/%/settings.tcl
	mkdir -p $(PICTURE_DIR)
	PICTURE_LEVEL=$* PICTURE_DATABASE=$< PICTURE_DUMP=$@.part \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_dump.tcl
	mv $@.part $@

runs/evb_group.png runs/shilka_evb.png: runs/%.png: $(PICTURE_DIR)/%.dump scripts/layout_picture.py $(PICTURE_RTL)
	$(draw_picture) -rd picture=units

runs/shilka_evb-band.png: $(PICTURE_DIR)/shilka_evb.dump scripts/layout_picture.py $(PICTURE_RTL)
	$(draw_picture) -rd picture=band

runs/evb_group-core_clk.png runs/shilka_evb-core_clk.png: runs/%-core_clk.png: $(PICTURE_DIR)/%.dump \
                                                       scripts/layout_picture.py $(PICTURE_RTL)
	$(draw_picture) -rd picture=clock -rd clock=core_clk

pictures: runs/evb_group.png runs/shilka_evb.png runs/shilka_evb-band.png runs/evb_group-core_clk.png \
          runs/shilka_evb-core_clk.png

# Sign-off of both levels from a clean checkout, then the project's own
# checks on the final layouts and netlists. Every step runs even when one
# before it fails, and the target fails at the end if any did.
# SIGNOFF_RECORD=--record writes the figures to runs/signoff.csv.
.PHONY: signoff signoff-evb_group signoff-shilka_evb signoff-checks
SIGNOFF_RECORD ?=
SIGNOFF_MISSES := build/signoff/misses.txt

# Rows of signoff/pending under a key without a colon are the project's own
# checks that are open: such a check reports the item and passes, so the last
# line names them.
signoff: signoff-evb_group signoff-shilka_evb signoff-checks
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "Misses:"; cat $(SIGNOFF_MISSES); exit 1; fi
	@open=$$(awk '$$1 !~ /^#/ && $$1 !~ /:/ && NF > 1 {print $$1}' signoff/pending | tr '\n' ' '); \
	if [ -n "$$open" ]; then echo "Every sign-off step passed, and these rows of signoff/pending are open: $$open"; \
	else echo "Every sign-off step passed"; fi

signoff-evb_group: $(GROUP_DIR)/6_final.gds $(GROUP_DIR)/views/evb_group.lef
	mkdir -p build/signoff
	rm -f $(SIGNOFF_MISSES)
	$(SIGNOFF) run signoff/evb_group.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/evb_group \
	  || echo "signoff run signoff/evb_group.toml" >> $(SIGNOFF_MISSES)

signoff-shilka_evb: $(TOP_DIR)/6_final.gds | signoff-evb_group
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/shilka_evb.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/shilka_evb \
	  || echo "signoff run signoff/shilka_evb.toml" >> $(SIGNOFF_MISSES)

OWN_SIGNOFF_CHECKS := check-scan-shift check-xprop check-event-counter flat-timing check-floorplan check-topmetal2-gds \
                      check-antenna-gds \
                      ir-regions check-memory-map check-withdrawn-macro-final check-pin-order clock-power

signoff-checks: | signoff-evb_group signoff-shilka_evb
	mkdir -p build/signoff
	@for check in $(OWN_SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check SCAN_STAGE=6_final FLOOR_STAGE=6_final \
	    || echo "make $$check" >> $(SIGNOFF_MISSES); \
	done

# The withdrawn macro on both levels' final netlists, the flow's and sign-off's
check-withdrawn-macro-final:
	scripts/check_withdrawn_macro.sh $(GROUP_DIR)/6_final.v $(TOP_DIR)/6_final.v \
	  build/signoff/evb_group/layout/final.v build/signoff/shilka_evb/layout/final.v
