# Memory map of the partition against its RTL, included by the root Makefile

PYTHON       ?= python3
VERILATOR    ?= verilator
MAP_OUT      ?= build/checks/memory_map
MAP_BENCH    ?= tb/evb_group_map_tb.sv
MAP_TEST_OUT ?= build/checks/test/memory_map

.PHONY: check-memory-map test-check-memory-map

# The store and index macros after a known append, word by word against the
# map. The bench builds with the partition bench's simulator and the kit's
# SRAM models, and takes the kit's clock gate cell from the copy that the
# Icarus checks use.
check-memory-map:
	rm -rf $(MAP_OUT)
	mkdir -p $(MAP_OUT)
	$(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); import sim_models; \
	  print(" ".join(sim_models.cell_models("memory map", sys.argv[1]) + sim_models.sram_models("memory map")))' \
	  $(MAP_OUT) > $(MAP_OUT)/models.txt
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique -j 4 --Mdir $(MAP_OUT)/obj -o bench --top-module evb_group_map_tb \
	  $$(cat $(MAP_OUT)/models.txt) $(GROUP_RTL) $(MAP_BENCH) > $(MAP_OUT)/build.log 2>&1 \
	  || { tail -20 $(MAP_OUT)/build.log; exit 1; }
	set -o pipefail; timeout 60 $(MAP_OUT)/obj/bench +verilator+seed+1 +period_ns=9.708 | tee $(MAP_OUT)/run.log
	grep -qx 'BENCH PASS' $(MAP_OUT)/run.log
	! grep -q 'BENCH FAIL\|%Error' $(MAP_OUT)/run.log

# Bad case: a copy of the bench whose map interleaves the banks on line
# address bit 0, so the lines are not where it looks for them

test-check-memory-map:
	rm -rf $(MAP_TEST_OUT)
	mkdir -p $(MAP_TEST_OUT)
	sed -e 's|^    bank = address / BANK_ROWS;|    bank = address % 2;|' \
	  -e 's|^    row = address % BANK_ROWS;|    row = address / 2;|' $(MAP_BENCH) > $(MAP_TEST_OUT)/evb_group_map_tb.sv
	! cmp -s $(MAP_BENCH) $(MAP_TEST_OUT)/evb_group_map_tb.sv
	! $(MAKE) --no-print-directory check-memory-map MAP_BENCH=$(MAP_TEST_OUT)/evb_group_map_tb.sv \
	  MAP_OUT=$(MAP_TEST_OUT)/run
	grep -q '^error: bank 0 row 1 holds 2d38434e59646f7a, the map gives 85909ba6b1bcc7d2$$' $(MAP_TEST_OUT)/run/run.log
	grep -q '^BENCH FAIL' $(MAP_TEST_OUT)/run/run.log
