# Walk sequencer at half the count space, included by the root Makefile

VERILATOR         ?= verilator
WALK_SEQ_OUT      ?= build/checks/walk_seq
WALK_SEQ_RTL      ?= rtl/evb_walk_seq.sv
WALK_SEQ_BENCH    ?= tb/evb_walk_seq_tb.sv
WALK_SEQ_TEST_OUT ?= build/checks/test/walk_seq

.PHONY: check-walk-seq-counts test-check-walk-seq-counts

# A next count exactly 32,768 below the walk end is walked, and a busy count
# exactly 32,768 below the next count holds it, with the counts one either
# side. The top bench cannot reach this, since a walk of 32,769 events is more
# than its event table holds.
check-walk-seq-counts:
	rm -rf $(WALK_SEQ_OUT)
	mkdir -p $(WALK_SEQ_OUT)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir $(WALK_SEQ_OUT)/obj -o bench \
	  --top-module evb_walk_seq_tb $(WALK_SEQ_RTL) $(WALK_SEQ_BENCH) > $(WALK_SEQ_OUT)/build.log 2>&1 \
	  || { tail -20 $(WALK_SEQ_OUT)/build.log; exit 1; }
	set -o pipefail; timeout 60 $(WALK_SEQ_OUT)/obj/bench | tee $(WALK_SEQ_OUT)/run.log
	grep -qx 'BENCH PASS' $(WALK_SEQ_OUT)/run.log

# Bad case: a copy of the sequencer whose at-or-below test leaves out 32,768,
# so it starts no walk when the next count lies exactly 32,768 below the end

test-check-walk-seq-counts:
	rm -rf $(WALK_SEQ_TEST_OUT)
	mkdir -p $(WALK_SEQ_TEST_OUT)
	sed -e 's|^    return distance <= 16.h8000;|    return distance < 16'"'"'h8000;|' $(WALK_SEQ_RTL) > $(WALK_SEQ_TEST_OUT)/evb_walk_seq.sv
	! cmp -s $(WALK_SEQ_RTL) $(WALK_SEQ_TEST_OUT)/evb_walk_seq.sv
	! $(MAKE) --no-print-directory check-walk-seq-counts WALK_SEQ_RTL=$(WALK_SEQ_TEST_OUT)/evb_walk_seq.sv \
	  WALK_SEQ_OUT=$(WALK_SEQ_TEST_OUT)/run
	grep -q '^error: walk end 32,768 above: walk end 33768, next count 1000: no request within 100 cycles$$' \
	  $(WALK_SEQ_TEST_OUT)/run/run.log
	grep -q '^error: busy 32,768 below: busy count 33769, next count 1001: request of 1001 while busy$$' \
	  $(WALK_SEQ_TEST_OUT)/run/run.log
	grep -q '^BENCH FAIL' $(WALK_SEQ_TEST_OUT)/run/run.log
