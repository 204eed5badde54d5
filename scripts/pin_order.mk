# Pin order of both levels for the neighbors, included by the root Makefile

OPENROAD          ?= openroad
GROUP_DIR         ?= build/evb_group
TOP_DIR           ?= build/shilka_evb
PIN_DIR           ?= build/pin_order
PIN_REFERENCE_DIR ?= doc/pins
PIN_TEST_DIR      ?= build/checks/test/pin_order

.PHONY: pin-order check-pin-order test-check-pin-order

pin_order = $(OPENROAD) -no_init -no_splash -exit scripts/pin_order.tcl

# Both final layouts, which these targets read and never build. The
# partition's order is in its own frame. make pin-order PIN_DIR=doc/pins
# rewrites the committed copies.
pin-order:
	PIN_LEVEL=evb_group PIN_DATABASE=$(GROUP_DIR)/6_final.odb PIN_OUT=$(PIN_DIR)/evb_group.txt $(pin_order)
	PIN_LEVEL=shilka_evb PIN_DATABASE=$(TOP_DIR)/6_final.odb PIN_OUT=$(PIN_DIR)/shilka_evb.txt $(pin_order)

# The order written from the layouts must match the committed copies line for
# line, and every pin must be on its specified side (pin-order checks that).
check-pin-order: pin-order
	@status=0; \
	for level in evb_group shilka_evb; do \
	  if diff -u $(PIN_REFERENCE_DIR)/$$level.txt $(PIN_DIR)/$$level.txt; then \
	    echo "PASS  $$level pin order matches $(PIN_REFERENCE_DIR)/$$level.txt"; \
	  else \
	    echo "FAIL  $$level pin order differs from $(PIN_REFERENCE_DIR)/$$level.txt"; status=1; \
	  fi; \
	done; \
	exit $$status

# Bad cases, from the committed orders. In the first the lowest pin on the
# partition's west edge has moved 0.84 um north, so the layout's order no
# longer matches. In the second the partition's src_valid[0] is listed on the
# south edge, and in the third the top's src_valid[8] (source 9) on the west.
test-check-pin-order:
	rm -rf $(PIN_TEST_DIR)
	mkdir -p $(PIN_TEST_DIR)/moved
	cp $(PIN_REFERENCE_DIR)/shilka_evb.txt $(PIN_TEST_DIR)/moved/
	awk '!done && $$1 == "west" { $$0 = sprintf("%-5s  %-20s  %10.3f  %10.3f  %-9s  %6.3f", \
	  $$1, $$2, $$3, $$4 + 0.84, $$5, $$6); done = 1 } { print }' \
	  $(PIN_REFERENCE_DIR)/evb_group.txt > $(PIN_TEST_DIR)/moved/evb_group.txt
	set -o pipefail; ! $(MAKE) --no-print-directory check-pin-order PIN_REFERENCE_DIR=$(PIN_TEST_DIR)/moved \
	  PIN_DIR=$(PIN_TEST_DIR)/layout 2>&1 | tee $(PIN_TEST_DIR)/moved.log
	grep -q '^FAIL  evb_group pin order differs' $(PIN_TEST_DIR)/moved.log
	grep -q '^PASS  shilka_evb pin order matches' $(PIN_TEST_DIR)/moved.log
	sed 's/^west   src_valid\[0\] /south  src_valid[0] /' $(PIN_REFERENCE_DIR)/evb_group.txt \
	  > $(PIN_TEST_DIR)/wrong_side.txt
	set -o pipefail; ! PIN_LEVEL=evb_group PIN_FILE=$(PIN_TEST_DIR)/wrong_side.txt $(pin_order) \
	  2>&1 | tee $(PIN_TEST_DIR)/wrong_side.log
	grep -q '^FAIL  src_valid\[0\] is on the south edge, specified west' $(PIN_TEST_DIR)/wrong_side.log
	grep -q '^FAIL  evb_group pin order: 1 fault$$' $(PIN_TEST_DIR)/wrong_side.log
	sed 's/^east   src_valid\[8\] /west   src_valid[8] /' $(PIN_REFERENCE_DIR)/shilka_evb.txt \
	  > $(PIN_TEST_DIR)/wrong_side_top.txt
	set -o pipefail; ! PIN_LEVEL=shilka_evb PIN_FILE=$(PIN_TEST_DIR)/wrong_side_top.txt $(pin_order) \
	  2>&1 | tee $(PIN_TEST_DIR)/wrong_side_top.log
	grep -q '^FAIL  src_valid\[8\] is on the west edge, specified east' $(PIN_TEST_DIR)/wrong_side_top.log
	grep -q '^FAIL  shilka_evb pin order: 1 fault$$' $(PIN_TEST_DIR)/wrong_side_top.log
