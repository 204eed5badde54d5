# Release 1.3: clock power recovery, included by the root Makefile
#
# Release 1.2's function (the patched copy of the RTL under build/, from
# eco/span) in a new implementation of both levels. The flow's own rules
# build it in folders of its own, with the settings of
# flow/LEVEL/variant_power.tcl read after each level's. Release 1.2's final
# layouts are the start that release 1.3's [frozen] tables hold it to.

POWER_GROUP_DIR := build/evb_group-power
POWER_TOP_DIR   := build/shilka_evb-power
power_flow = FLOW_VARIANT=power $(MAKE) --no-print-directory GROUP_DIR=$(POWER_GROUP_DIR) TOP_DIR=$(POWER_TOP_DIR) \
  GROUP_ABSTRACT=$(POWER_GROUP_DIR)/abstract GROUP_RTL="$(SPAN_GROUP_RTL)" TOP_RTL="$(SPAN_TOP_RTL)"

# The variant's settings reach the stages that read them
$(POWER_GROUP_DIR)/4_cts.odb: flow/evb_group/variant_power.tcl
$(POWER_TOP_DIR)/2_floorplan.odb $(POWER_TOP_DIR)/4_cts.odb: flow/shilka_evb/variant_power.tcl

# The partition, then the top, each in a run of the flow's rules that waits
# for the one before, so that no two runs build the same folder and the
# partition's sign-off need not wait for the top. The flow's own rules
# decide what is out of date.
.PHONY: power-layouts power-partition
power-partition: $(SPAN_SRC)/.done | $(PLATFORM)/.done
	+$(power_flow) $(POWER_GROUP_DIR)/6_final.gds $(POWER_GROUP_DIR)/views/evb_group.lef

power-layouts: power-partition
	+$(power_flow) $(POWER_TOP_DIR)/6_final.gds

# Sign-off of release 1.3 at both levels, held to release 1.2's final layouts
.PHONY: signoff-evb_group-power signoff-shilka_evb-power signoff-checks-power power-own-checks
signoff-reset:
	mkdir -p build/signoff
	rm -f $(SIGNOFF_MISSES)

signoff-evb_group-power: power-partition $(SPAN_GROUP_DIR)/6_final.odb | signoff-reset
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/evb_group-power.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/evb_group-power \
	  || echo "signoff run signoff/evb_group-power.toml" >> $(SIGNOFF_MISSES)

signoff-shilka_evb-power: power-layouts $(SPAN_TOP_DIR)/6_final.gds | signoff-evb_group-power
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/shilka_evb-power.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/shilka_evb-power \
	  || echo "signoff run signoff/shilka_evb-power.toml" >> $(SIGNOFF_MISSES)

# Function checks of release 1.3's configurations
.PHONY: power-bench
power-bench: $(SPAN_SRC)/.done
	for level in evb_group-power shilka_evb-power; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-bench/$$level || exit 1; \
	done

# The project's own checks on release 1.3's netlists, layouts and sign-off
# results, through the checks' own variables
POWER_CHECKS_DIR := build/checks-power
power_check_args = CHECKS_DIR=$(POWER_CHECKS_DIR) SCAN_GROUP_NETLIST=$(POWER_GROUP_DIR)/6_final.v \
  SCAN_BLOCK_NETLIST=$(POWER_GROUP_DIR)/6_final.v SCAN_TOP_NETLIST=$(POWER_TOP_DIR)/6_final.v \
  XPROP_GROUP_NETLIST=$(POWER_GROUP_DIR)/1_synth.v XPROP_BLOCK_NETLIST=$(POWER_GROUP_DIR)/1_synth.v \
  XPROP_TOP_NETLIST=$(POWER_TOP_DIR)/1_synth.v \
  GROUP_SIGNOFF=build/signoff/evb_group-power TOP_SIGNOFF=build/signoff/shilka_evb-power FLAT_OUT=build/flat_timing-power \
  IR_SIGNOFF=build/signoff/shilka_evb-power TM2_GDS=$(POWER_TOP_DIR)/6_final.gds \
  GROUP_RTL="$(SPAN_GROUP_RTL)" MAP_OUT=$(POWER_CHECKS_DIR)/memory_map
POWER_OWN_CHECKS := check-scan-shift span-check-xprop-rtl check-xprop-evb_group check-xprop-shilka_evb \
                    check-event-counter flat-timing power-check-floorplan check-topmetal2-gds power-ir-regions \
                    check-memory-map power-check-withdrawn-macro power-check-pin-order power-check-partition-pins clock-power

signoff-checks-power: | signoff-evb_group-power signoff-shilka_evb-power
	mkdir -p build/signoff
	$(MAKE) --no-print-directory power-own-checks

power-own-checks:
	@for check in $(POWER_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(power_check_args) \
	    || echo "make $$check (release 1.3)" >> $(SIGNOFF_MISSES); \
	done

.PHONY: power-check-floorplan power-ir-regions power-check-withdrawn-macro power-check-pin-order \
        power-check-partition-pins
# The partition's pin list from its final views, against release 1.2's
power-check-partition-pins:
	cmp $(SPAN_GROUP_DIR)/views/evb_group.pins $(POWER_GROUP_DIR)/views/evb_group.pins

power-check-floorplan:
	FLOW_VARIANT=power FLOW_LEVEL=evb_group CHECK_DATABASE=$(POWER_GROUP_DIR)/6_final.odb $(run_openroad) scripts/check_floorplan.tcl
	FLOW_VARIANT=power FLOW_LEVEL=shilka_evb CHECK_DATABASE=$(POWER_TOP_DIR)/6_final.odb $(run_openroad) scripts/check_floorplan.tcl

power-ir-regions:
	$(MAKE) --no-print-directory ir-regions TOP_DIR=$(POWER_TOP_DIR) CHECKS_DIR=$(POWER_CHECKS_DIR) \
	  IR_SIGNOFF=build/signoff/shilka_evb-power

power-check-withdrawn-macro:
	scripts/check_withdrawn_macro.sh $(POWER_GROUP_DIR)/6_final.v $(POWER_TOP_DIR)/6_final.v \
	  build/signoff/evb_group-power/layout/final.v build/signoff/shilka_evb-power/layout/final.v

power-check-pin-order:
	$(MAKE) --no-print-directory check-pin-order GROUP_DIR=$(POWER_GROUP_DIR) TOP_DIR=$(POWER_TOP_DIR) \
	  PIN_DIR=build/pin_order-power

# Clock-network power of each level by part, from its sign-off run
# (CLOCK_POWER_RUNS), and its bad case: a power table that lacks one of the
# clock cells
CLOCK_POWER_RUNS ?= build/signoff/evb_group-power build/signoff/shilka_evb-power
CLOCK_POWER_OUT  ?= build/clock_power
.PHONY: clock-power test-clock-power
clock-power:
	mkdir -p $(CLOCK_POWER_OUT)
	for run in $(CLOCK_POWER_RUNS); do \
	  $(PYTHON) scripts/clock_power.py $$run --label $$(basename $$run) --json $(CLOCK_POWER_OUT)/$$(basename $$run).json \
	    > $(CLOCK_POWER_OUT)/$$(basename $$run).txt || { cat $(CLOCK_POWER_OUT)/$$(basename $$run).txt; exit 1; }; \
	  cat $(CLOCK_POWER_OUT)/$$(basename $$run).txt; \
	done

# The small case's wire capacitances (wires.txt) become its parasitics here.
CLOCK_POWER_CASES := tests/cases/clock_power
test-clock-power:
	rm -rf $(CLOCK_POWER_OUT)/test
	mkdir -p $(CLOCK_POWER_OUT)/test
	cp -r $(CLOCK_POWER_CASES)/good $(CLOCK_POWER_OUT)/test/good
	mkdir -p $(CLOCK_POWER_OUT)/test/good/parasitics
	awk 'BEGIN { print "*SPEF \"ieee 1481-1999\""; print "*DESIGN \"tiny\""; print "*C_UNIT 1 PF"; print ""; print "*NAME_MAP" } \
	  { names[NR] = $$1; caps[NR] = $$2; print "*" NR " " $$1 } \
	  END { print ""; for (i = 1; i <= NR; i++) { print "*D_NET *" i " " caps[i]; print "*END"; print "" } }' \
	  $(CLOCK_POWER_CASES)/good/wires.txt > $(CLOCK_POWER_OUT)/test/good/parasitics/typ_1p20V_25C.spef
	$(PYTHON) scripts/clock_power.py $(CLOCK_POWER_OUT)/test/good > $(CLOCK_POWER_OUT)/test/good.log \
	  || { cat $(CLOCK_POWER_OUT)/test/good.log; exit 1; }
	grep -q '^clock network  *3  *0.071 ' $(CLOCK_POWER_OUT)/test/good.log
	cp -r $(CLOCK_POWER_OUT)/test/good $(CLOCK_POWER_OUT)/test/bad
	grep -v '^clkbuf_leaf_1' $(CLOCK_POWER_CASES)/good/power/instances.tsv > $(CLOCK_POWER_OUT)/test/bad/power/instances.tsv
	set -o pipefail; ! $(PYTHON) scripts/clock_power.py $(CLOCK_POWER_OUT)/test/bad 2>&1 | tee $(CLOCK_POWER_OUT)/test/bad.log
	grep -q '^clock_power: FAIL clock cell clkbuf_leaf_1 has no power row' $(CLOCK_POWER_OUT)/test/bad.log

# Layout pictures of release 1.3: each level by unit, and its core clock tree
$(PICTURE_DIR)/%-power.dump: build/%-power/6_final.odb scripts/layout_dump.tcl flow/%/settings.tcl
	mkdir -p $(PICTURE_DIR)
	PICTURE_LEVEL=$* PICTURE_DATABASE=$< PICTURE_DUMP=$@.part \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_dump.tcl
	mv $@.part $@

runs/evb_group-power.png runs/shilka_evb-power.png: runs/%-power.png: $(PICTURE_DIR)/%-power.dump scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd dump=$< -rd rtl=$(SPAN_SRC)/rtl -rd out=$@ -rd picture=units

runs/evb_group-power-core_clk.png runs/shilka_evb-power-core_clk.png: runs/%-power-core_clk.png: $(PICTURE_DIR)/%-power.dump \
                                                                   scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd dump=$< -rd rtl=$(SPAN_SRC)/rtl -rd out=$@ -rd picture=clock -rd clock=core_clk

.PHONY: pictures-power
pictures-power: runs/evb_group-power.png runs/shilka_evb-power.png runs/evb_group-power-core_clk.png \
                runs/shilka_evb-power-core_clk.png

# Release 1.3's hand-off views, from its final layouts, and its pin order
# against the released one
.PHONY: handoff-power
handoff-power:
	$(MAKE) --no-print-directory handoff GROUP_DIR=$(POWER_GROUP_DIR) TOP_DIR=$(POWER_TOP_DIR) PIN_DIR=build/pin_order-power

# The flow-to-sign-off correlation on release 1.3's layouts. The comparison
# reads each level by its plain name, so those names point at release 1.3's
# folders.
CORRELATION_POWER_LEVELS := build/correlation-power/levels
.PHONY: correlation-power
correlation-power:
	rm -rf $(CORRELATION_POWER_LEVELS)
	mkdir -p $(CORRELATION_POWER_LEVELS)/signoff
	ln -s ../../evb_group-power $(CORRELATION_POWER_LEVELS)/evb_group
	ln -s ../../shilka_evb-power $(CORRELATION_POWER_LEVELS)/shilka_evb
	ln -s ../../../signoff/evb_group-power $(CORRELATION_POWER_LEVELS)/signoff/evb_group
	ln -s ../../../signoff/shilka_evb-power $(CORRELATION_POWER_LEVELS)/signoff/shilka_evb
	FLOW_VARIANT=power $(MAKE) --no-print-directory correlation LEVEL_DIR=$(CORRELATION_POWER_LEVELS) \
	  CORRELATION_OUT=build/correlation/power
