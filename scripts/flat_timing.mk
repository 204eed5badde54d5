# Flat timing of the top with every partition copy, included by scripts/checks.mk

STA           ?= sta
PYTHON        ?= python3
GROUP_SIGNOFF ?= build/signoff/evb_group
TOP_SIGNOFF   ?= build/signoff/shilka_evb
FLAT_SDC_DIR  ?= constraints
FLAT_OUT      ?= build/flat_timing
FLAT_MODES    ?= func shift
FLAT_CORNERS  ?= slow_1p08V_125C fast_1p32V_m40C
FLAT_THREADS  ?= 4
FLAT_CASES    := tests/cases/flat_timing
FLAT_TEST_OUT ?= build/checks/test/flat_timing

.PHONY: flat-timing test-flat-timing

# The specification's insertion delay and core-domain skew limits
flat_limits := FLAT_INSERTION_MAX=5.1 FLAT_SKEW_MAX=0.7 FLAT_SKEW_CLOCK=core_clk

# One sta session for each mode and corner, on sign-off's final netlists and
# parasitics of both levels, which this target reads and never builds. A
# session that stops early leaves no result line, which counts as a miss.
flat-timing: | $(PLATFORM)/.done
	rm -rf $(FLAT_OUT)
	mkdir -p $(FLAT_OUT)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_OUT)/$$mode.$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_GROUP=$(GROUP_SIGNOFF) FLAT_TOP=$(TOP_SIGNOFF) \
	    FLAT_SDC=$(FLAT_SDC_DIR)/shilka_evb.$$mode.sdc FLAT_OUT=$(FLAT_OUT) FLAT_PLATFORM=$(PLATFORM) \
	    FLAT_SRAM_LIB=$(SRAM_VIEWS)/lib $(flat_limits) \
	      $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|NOTE|Error)' $$log; \
	    cat $(FLAT_OUT)/$$mode/$$corner/result.txt >> $(FLAT_OUT)/summary.txt 2> /dev/null \
	      || echo "$$mode $$corner result FAIL log $$log" >> $(FLAT_OUT)/summary.txt; \
	  done; \
	done; \
	echo; cat $(FLAT_OUT)/summary.txt; \
	exit $$status

# The good case passes in both modes at both corners. In the bad case one
# clock wire inside the partition is far too long at the slow corner, which
# breaks hold, the insertion and skew limits and the clock-path slew limit of
# the case's own SDC. The top's slow SPEF leaves out the net of reg_ack, and the
# partition's fast SPEF is missing.
test-flat-timing:
	rm -rf $(FLAT_TEST_OUT)/cases
	$(PYTHON) $(FLAT_CASES)/write_cases.py $(FLAT_TEST_OUT)/cases
	$(MAKE) --no-print-directory flat-timing FLAT_SDC_DIR=$(FLAT_CASES) FLAT_OUT=$(FLAT_TEST_OUT)/good \
	  GROUP_SIGNOFF=$(FLAT_TEST_OUT)/cases/good/evb_group TOP_SIGNOFF=$(FLAT_TEST_OUT)/cases/good/shilka_evb
	! $(MAKE) --no-print-directory flat-timing FLAT_SDC_DIR=$(FLAT_CASES) FLAT_OUT=$(FLAT_TEST_OUT)/bad \
	  GROUP_SIGNOFF=$(FLAT_TEST_OUT)/cases/bad/evb_group TOP_SIGNOFF=$(FLAT_TEST_OUT)/cases/bad/shilka_evb
	grep -q '^FAIL  func slow_1p08V_125C hold WNS -' $(FLAT_TEST_OUT)/bad/func.slow_1p08V_125C.log
	grep -q '^FAIL  func slow_1p08V_125C parasitics: 1 loaded nets unannotated' $(FLAT_TEST_OUT)/bad/func.slow_1p08V_125C.log
	grep -q '^FAIL  func slow_1p08V_125C clock-pin slew: 8 pins' $(FLAT_TEST_OUT)/bad/func.slow_1p08V_125C.log
	grep -q '^FAIL  core_clk insertion' $(FLAT_TEST_OUT)/bad/func.slow_1p08V_125C.log
	grep -q '^FAIL  core_clk skew' $(FLAT_TEST_OUT)/bad/func.slow_1p08V_125C.log
	grep -q '^PASS  out_clk insertion' $(FLAT_TEST_OUT)/bad/func.slow_1p08V_125C.log
	grep -q '^FAIL  shift slow_1p08V_125C hold WNS -' $(FLAT_TEST_OUT)/bad/shift.slow_1p08V_125C.log
	grep -q '^FAIL  func fast_1p32V_m40C: .*fast_1p32V_m40C.spef is missing' $(FLAT_TEST_OUT)/bad/func.fast_1p32V_m40C.log
	grep -q '^func fast_1p32V_m40C result FAIL' $(FLAT_TEST_OUT)/bad/summary.txt
