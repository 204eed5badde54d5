# Clock-network power of both levels, included by the root Makefile

PYTHON ?= python3

# Clock-network power of each level by part, from its sign-off run
# (CLOCK_POWER_RUNS), and its bad case: a power table that lacks one of the
# clock cells
CLOCK_POWER_RUNS ?= build/signoff/evb_group build/signoff/shilka_evb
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
