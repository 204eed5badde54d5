# Scan shift, four-state and event counter checks, included by the root Makefile

PYTHON     ?= python3
GROUP_DIR  ?= build/evb_group
TOP_DIR    ?= build/shilka_evb
CHECKS_DIR := build/checks

.PHONY: check-scan-shift check-scan-shift-evb_group check-scan-shift-shilka_evb test-check-scan-shift \
        check-xprop check-xprop-evb_group check-xprop-shilka_evb test-check-xprop \
        check-event-counter test-check-event-counter

# Scan shift on the netlists with stitched chains. SCAN_STAGE=6_final runs it
# on the final netlists. The top's chains 0 to 15 run through the partition's
# own netlist of the same stage.
# These targets read the flow's netlists and never build them, so that they
# can run beside a flow run in the same folder.
SCAN_STAGE         ?= 3_place
SCAN_GROUP_NETLIST ?= $(GROUP_DIR)/$(SCAN_STAGE).v
SCAN_BLOCK_NETLIST ?= build/evb_group/$(SCAN_STAGE).v
SCAN_TOP_NETLIST   ?= $(TOP_DIR)/$(SCAN_STAGE).v

check-scan-shift: check-scan-shift-evb_group check-scan-shift-shilka_evb

check-scan-shift-evb_group:
	$(PYTHON) scripts/check_scan_shift.py --level evb_group --netlist $(SCAN_GROUP_NETLIST) \
	  --out $(CHECKS_DIR)/scan_shift/evb_group

check-scan-shift-shilka_evb:
	$(PYTHON) scripts/check_scan_shift.py --level shilka_evb --netlist $(SCAN_TOP_NETLIST) \
	  --block $(SCAN_BLOCK_NETLIST) --out $(CHECKS_DIR)/scan_shift/shilka_evb

# Four-state simulation on the RTL and on the synthesized netlists
XPROP_GROUP_NETLIST ?= $(GROUP_DIR)/1_synth.v
XPROP_BLOCK_NETLIST ?= build/evb_group/1_synth.v
XPROP_TOP_NETLIST   ?= $(TOP_DIR)/1_synth.v

check-xprop: check-xprop-evb_group check-xprop-shilka_evb

check-xprop-evb_group:
	$(PYTHON) scripts/check_xprop.py --level evb_group --out $(CHECKS_DIR)/xprop/evb_group_rtl
	$(PYTHON) scripts/check_xprop.py --level evb_group --design $(XPROP_GROUP_NETLIST) \
	  --out $(CHECKS_DIR)/xprop/evb_group_synth

check-xprop-shilka_evb:
	$(PYTHON) scripts/check_xprop.py --level shilka_evb --out $(CHECKS_DIR)/xprop/shilka_evb_rtl
	$(PYTHON) scripts/check_xprop.py --level shilka_evb --design $(XPROP_TOP_NETLIST) $(XPROP_BLOCK_NETLIST) \
	  --out $(CHECKS_DIR)/xprop/shilka_evb_synth

# Each check must reject its bad case for the planted fault. In the scan case
# chain 1 misses a link and a flop of chain 2 has no scan enable, while chains
# 0 and 3 still shift. In the four-state case walk_busy_valid has no reset.
test-check-scan-shift:
	mkdir -p $(CHECKS_DIR)/test
	set -o pipefail; ! $(PYTHON) scripts/check_scan_shift.py --level evb_group \
	  --netlist tests/cases/scan_shift/evb_group_bad.v --out $(CHECKS_DIR)/test/scan_shift \
	  2>&1 | tee $(CHECKS_DIR)/test/scan_shift.log
	grep -q '^FAIL  chain 1 on core_clk' $(CHECKS_DIR)/test/scan_shift.log
	grep -q '^FAIL  chain 2 on core_clk' $(CHECKS_DIR)/test/scan_shift.log
	grep -q '^PASS  chain 0 on core_clk' $(CHECKS_DIR)/test/scan_shift.log
	grep -q '^PASS  chain 3 on core_clk' $(CHECKS_DIR)/test/scan_shift.log

test-check-xprop:
	mkdir -p $(CHECKS_DIR)/test
	set -o pipefail; ! $(PYTHON) scripts/check_xprop.py --level evb_group \
	  --design tests/cases/xprop/evb_group_unreset.sv --out $(CHECKS_DIR)/test/xprop \
	  2>&1 | tee $(CHECKS_DIR)/test/xprop.log
	grep -q '^FAIL  walk_busy_valid unknown' $(CHECKS_DIR)/test/xprop.log

# The CSR's event counter, split at bit 16, against a plain 32-bit counter.
# The bench never counts 65,536 events, so the carry into the upper half is
# proved instead. In the bad case the upper half counts on the wrong carry.
check-event-counter:
	$(PYTHON) scripts/check_event_counter.py --out $(CHECKS_DIR)/event_counter

test-check-event-counter:
	mkdir -p $(CHECKS_DIR)/test
	sed 's/if (low_ones_q) begin/if (!low_ones_q) begin/' rtl/evb_csr.sv > $(CHECKS_DIR)/test/evb_csr_carry.sv
	grep -q '!low_ones_q' $(CHECKS_DIR)/test/evb_csr_carry.sv
	set -o pipefail; ! $(PYTHON) scripts/check_event_counter.py --csr $(CHECKS_DIR)/test/evb_csr_carry.sv \
	  --out $(CHECKS_DIR)/test/event_counter 2>&1 | tee $(CHECKS_DIR)/test/event_counter.log
	grep -q '^FAIL  event counter of' $(CHECKS_DIR)/test/event_counter.log
	grep -q 'failed assertion' $(CHECKS_DIR)/test/event_counter.log

include scripts/flat_timing.mk

# Worst IR drop of the top by floorplan region, read from the top's sign-off
# run (band, spines, edge channels, margins, partition pins)
IR_SIGNOFF ?= build/signoff/shilka_evb
.PHONY: ir-regions
ir-regions:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; FLOW_LEVEL=shilka_evb FLOW_OUT=$(CHECKS_DIR) CHECK_DATABASE=$(TOP_DIR)/6_final.odb \
	  IR_FOLDER=$(IR_SIGNOFF)/ir $(OPENROAD) -no_init -no_splash -exit scripts/ir_regions.tcl \
	  | grep -v '^\[INFO' | tee $(CHECKS_DIR)/ir_regions.txt

# Maps of the top's static IR drop, one a supply net, from the same run; the
# run records under runs/ take their copies
TOP_DIE_UM := 2651.04 1945.44
.PHONY: ir-maps
ir-maps:
	mkdir -p $(CHECKS_DIR)
	for net in VDD VSS; do \
	  $(PYTHON) scripts/ir_map.py --voltages $(IR_SIGNOFF)/ir/$$net.voltage.csv --net $$net --supply 1.2 \
	    --width $(word 1,$(TOP_DIE_UM)) --height $(word 2,$(TOP_DIE_UM)) --bin 8 \
	    --out $(CHECKS_DIR)/ir_map_$$net.png || exit 1; \
	done
