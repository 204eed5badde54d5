# Release 1.2: the span limit on the window base, made as an ECO on release
# 1.1's routed layouts, included by the root Makefile
#
# Release 1.1's RTL, model, benches and flow stay as they are, so that its
# layouts rebuild exactly. The change is carried in eco/span: the RTL, model
# and bench change as patches (rtl.patch, model.patch, bench.patch and
# top.patch), applied in that order to a copy under build/,
# the partition case window re-released for it (cases/), and the ECO stage
# on release 1.1's routed partition. The top keeps release 1.1's layout and
# takes the partition's new views and GDS.

SPAN_SRC       := build/eco/span/src
SPAN_GROUP_DIR := build/evb_group-span
SPAN_TOP_DIR   := build/shilka_evb-span
SPAN_GROUP_RTL := $(addprefix $(SPAN_SRC)/,$(call design_files,evb_group))
SPAN_TOP_RTL   := $(addprefix $(SPAN_SRC)/,$(call design_files,shilka_evb))
SPAN_THREADS   := 4
SPAN_ROUTE_THREADS := 8
run_openroad_span = FLOW_LENIENT=0 $(OPENROAD) -no_init -no_splash -threads $(SPAN_THREADS) -exit
run_openroad_span_route = FLOW_LENIENT=0 $(OPENROAD) -no_init -no_splash -threads $(SPAN_ROUTE_THREADS) -exit

.PHONY: span-src span-cases span-synth span-eco span-views span-top

span-src: $(SPAN_SRC)/.done
span-synth: $(SPAN_GROUP_DIR)/1_synth.v
span-eco: $(SPAN_GROUP_DIR)/6_final.gds
span-views: $(SPAN_GROUP_DIR)/views/evb_group.lef
span-top: $(SPAN_TOP_DIR)/6_final.gds

# The patched copy of the RTL, the reference model and the benches
SPAN_PATCHES := $(wildcard eco/span/rtl.patch eco/span/model.patch eco/span/bench.patch eco/span/top.patch)

$(SPAN_SRC)/.done: $(SPAN_PATCHES) $(wildcard rtl/*.sv) $(wildcard model/*.py) $(wildcard tb/*.sv)
	rm -rf $(SPAN_SRC)
	mkdir -p $(SPAN_SRC)
	cp -r rtl model tb $(SPAN_SRC)/
	for patch in $(SPAN_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch --forward -d $(SPAN_SRC) < $$patch || exit 1; \
	done
	touch $@

# The patched RTL synthesized by the partition's own script: the netlist that
# equivalence holds the ECO's final netlist to
$(SPAN_GROUP_DIR)/1_synth.v: $(SPAN_SRC)/.done flow/common/synth.tcl | $(PLATFORM)/.done
	mkdir -p $(SPAN_GROUP_DIR)/logs
	FLOW_LEVEL=evb_group FLOW_OUT=$(SPAN_GROUP_DIR) FLOW_PAGES=64 FLOW_RTL="$(SPAN_GROUP_RTL)" TMPDIR=/tmp \
	  $(YOSYS) -q -l $(SPAN_GROUP_DIR)/logs/1_synth.log -c flow/common/synth.tcl

# The added logic, synthesized alone, and the point in release 1.1's final
# netlist where it goes, found and proved equal to the window test
$(SPAN_GROUP_DIR)/span_logic.v: eco/span/span_logic.v eco/span/synth_logic.tcl | $(PLATFORM)/.done
	mkdir -p $(SPAN_GROUP_DIR)/logs
	FLOW_OUT=$(SPAN_GROUP_DIR) $(YOSYS) -q -l $(SPAN_GROUP_DIR)/logs/span_logic.log -c eco/span/synth_logic.tcl

$(SPAN_GROUP_DIR)/span_point.txt: $(GROUP_DIR)/6_final.odb eco/span/find_point.py | $(PLATFORM)/.done
	mkdir -p $(SPAN_GROUP_DIR)
	$(PYTHON) eco/span/find_point.py $(GROUP_DIR)/6_final.v $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $@

$(SPAN_GROUP_DIR)/span_cells.tcl: $(SPAN_GROUP_DIR)/span_logic.v $(SPAN_GROUP_DIR)/span_point.txt eco/span/patch_cells.py
	$(PYTHON) eco/span/patch_cells.py $(SPAN_GROUP_DIR)/span_logic.v $(SPAN_GROUP_DIR)/span_point.txt $@

# The ECO stage on release 1.1's final partition: edit and route, extract,
# then repair on the extracted wires, fill and the final database
SPAN_SCRIPTS := flow/common/open.tcl flow/common/antennas.tcl flow/evb_group/settings.tcl flow/shilka_evb/eco_procs.tcl

$(SPAN_GROUP_DIR)/5_5_span_route.odb: $(GROUP_DIR)/6_final.odb $(SPAN_GROUP_DIR)/span_cells.tcl eco/span/eco_edit.tcl $(SPAN_SCRIPTS)
	FLOW_LEVEL=evb_group FLOW_OUT=$(SPAN_GROUP_DIR) FLOW_START=$(GROUP_DIR)/6_final.odb \
	  $(run_openroad_span_route) -log $(SPAN_GROUP_DIR)/logs/5_5_span_route.log eco/span/eco_edit.tcl

$(SPAN_GROUP_DIR)/5_5_span_route.spef: $(SPAN_GROUP_DIR)/5_5_span_route.odb eco/span/eco_extract.tcl $(SPAN_SCRIPTS)
	FLOW_LEVEL=evb_group FLOW_OUT=$(SPAN_GROUP_DIR) \
	  $(run_openroad_span) -log $(SPAN_GROUP_DIR)/logs/5_5_span_extract.log eco/span/eco_extract.tcl

$(SPAN_GROUP_DIR)/6_final.odb: $(SPAN_GROUP_DIR)/5_5_span_route.spef eco/span/eco_final.tcl $(SPAN_SCRIPTS)
	FLOW_LEVEL=evb_group FLOW_OUT=$(SPAN_GROUP_DIR) \
	  $(run_openroad_span_route) -log $(SPAN_GROUP_DIR)/logs/6_final.log eco/span/eco_final.tcl

$(SPAN_GROUP_DIR)/6_final.gds: $(SPAN_GROUP_DIR)/6_final.odb flow/common/stream_gds.py
	klayout -zz -r flow/common/stream_gds.py -rd design=evb_group -rd folder=$(SPAN_GROUP_DIR) \
	  -rd platform=$(PLATFORM) -rd macros="$(STORE_RAM) $(INDEX_RAM)" >$(SPAN_GROUP_DIR)/logs/6_gds.log 2>&1 \
	  || { tail $(SPAN_GROUP_DIR)/logs/6_gds.log; exit 1; }

# The partition's views from the ECO's layout, one session a corner, and the
# abstract and pin list held to release 1.1's
$(SPAN_GROUP_DIR)/views/evb_group.lef: $(SPAN_GROUP_DIR)/6_final.odb $(GROUP_DIR)/views/evb_group.lef flow/evb_group/views.tcl
	mkdir -p $(SPAN_GROUP_DIR)/views
	for corner in $(GROUP_CORNERS); do \
	  FLOW_LEVEL=evb_group FLOW_OUT=$(SPAN_GROUP_DIR) FLOW_CORNER=$$corner \
	    $(run_openroad_span) -log $(SPAN_GROUP_DIR)/logs/views_$$corner.log flow/evb_group/views.tcl || exit 1; \
	done
	cmp $(GROUP_DIR)/views/evb_group.lef $(SPAN_GROUP_DIR)/views/evb_group.lef \
	  || { diff $(GROUP_DIR)/views/evb_group.lef $(SPAN_GROUP_DIR)/views/evb_group.lef | head -40; \
	       echo "the ECO's abstract differs from release 1.1's"; rm -f $@; exit 1; }
	cmp $(GROUP_DIR)/views/evb_group.pins $(SPAN_GROUP_DIR)/views/evb_group.pins \
	  || { echo "the ECO's pins differ from release 1.1's"; rm -f $@; exit 1; }

# The top: release 1.1's final layout as it is, streamed with the ECO's
# partition GDS
$(SPAN_TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(SPAN_GROUP_DIR)/6_final.gds $(SPAN_GROUP_DIR)/views/evb_group.lef \
                             flow/shilka_evb/stream_gds.py
	mkdir -p $(SPAN_TOP_DIR)/logs
	cp $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/1_synth.v $(SPAN_TOP_DIR)/
	klayout -zz -r flow/shilka_evb/stream_gds.py -rd design=shilka_evb -rd folder=$(SPAN_TOP_DIR) \
	  -rd platform=$(PLATFORM) -rd partition_lef=build/evb_group/abstract/evb_group.lef \
	  -rd partition_gds=$(SPAN_GROUP_DIR)/6_final.gds >$(SPAN_TOP_DIR)/logs/6_gds.log 2>&1 \
	  || { tail $(SPAN_TOP_DIR)/logs/6_gds.log; exit 1; }
	! grep -q "is a black box" $(SPAN_TOP_DIR)/logs/6_gds.log

# The ECO points: each is found and proved in release 1.1's final netlist. The
# bad case turns the driver of the window test into another function, and the
# search must then find no window test.
SPAN_TEST_OUT := build/checks/test/span_point
.PHONY: test-find-point test-compare-window
test-find-point: $(SPAN_GROUP_DIR)/span_point.txt
	mkdir -p $(SPAN_TEST_OUT)
	$(PYTHON) -c 'import re, sys; points, netlist, out = sys.argv[1:]; \
	  driver = re.search(r"^point window_hit \S+\n  driver (\S+)", open(points).read(), re.M).group(1); \
	  text = open(netlist).read(); \
	  cell = re.compile(r"(sg13g2_)(n?and|n?or)(\d\w*)(\s+" + re.escape("\\" + driver if driver.startswith("\\") else driver) + r"\s)"); \
	  swap = {"nand": "nor", "nor": "nand", "and": "or", "or": "and"}; \
	  text, count = cell.subn(lambda m: m.group(1) + swap[m.group(2)] + m.group(3) + m.group(4), text); \
	  assert count == 1, "driver %s not swapped" % driver; \
	  open(out, "w").write(text)' $(SPAN_GROUP_DIR)/span_point.txt $(GROUP_DIR)/6_final.v $(SPAN_TEST_OUT)/bad.v
	set -o pipefail; ! $(PYTHON) eco/span/find_point.py $(SPAN_TEST_OUT)/bad.v \
	  $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SPAN_TEST_OUT)/points.txt 2>&1 | tee $(SPAN_TEST_OUT)/bad.log
	grep -q '^find_point: FAIL window_hit must be exactly one net' $(SPAN_TEST_OUT)/bad.log

# The re-released window case against the released one, record by record,
# and its bad case: one record changed outside the list
test-compare-window:
	mkdir -p build/span_compare
	$(PYTHON) eco/span/compare_window.py
	! $(PYTHON) eco/span/compare_window.py --rereleased tests/cases/span_compare/window_unlisted_record.txt \
	  > build/span_compare/unlisted.log
	grep -q '^  line 2010 differs and is not listed:$$' build/span_compare/unlisted.log

# Function checks of the ECO's configurations
.PHONY: span-bench
span-bench: $(SPAN_SRC)/.done
	for level in evb_group-span shilka_evb-span; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-bench/$$level || exit 1; \
	done

# Sign-off of the ECO at both levels, after release 1.1's, and the project's
# own checks on the ECO's layouts
.PHONY: signoff-evb_group-span signoff-shilka_evb-span signoff-checks-span
signoff-evb_group-span: $(SPAN_GROUP_DIR)/6_final.gds $(SPAN_GROUP_DIR)/views/evb_group.lef $(SPAN_GROUP_DIR)/1_synth.v \
                        | signoff-evb_group
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/evb_group-span.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/evb_group-span \
	  || echo "signoff run signoff/evb_group-span.toml" >> $(SIGNOFF_MISSES)

signoff-shilka_evb-span: $(SPAN_TOP_DIR)/6_final.gds | signoff-evb_group-span
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/shilka_evb-span.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/shilka_evb-span \
	  || echo "signoff run signoff/shilka_evb-span.toml" >> $(SIGNOFF_MISSES)

SPAN_CHECKS_DIR := build/checks-span
# The checks take the ECO's netlists, layouts and sign-off results through
# their own variables. GROUP_DIR and TOP_DIR stay release 1.1's, since the
# flow's rules for those folders must not apply to the ECO's.
span_check_args = CHECKS_DIR=$(SPAN_CHECKS_DIR) SCAN_GROUP_NETLIST=$(SPAN_GROUP_DIR)/6_final.v \
  SCAN_BLOCK_NETLIST=$(SPAN_GROUP_DIR)/6_final.v SCAN_TOP_NETLIST=$(SPAN_TOP_DIR)/6_final.v \
  XPROP_GROUP_NETLIST=$(SPAN_GROUP_DIR)/1_synth.v XPROP_BLOCK_NETLIST=$(SPAN_GROUP_DIR)/1_synth.v \
  XPROP_TOP_NETLIST=$(TOP_DIR)/1_synth.v \
  GROUP_SIGNOFF=build/signoff/evb_group-span TOP_SIGNOFF=build/signoff/shilka_evb-span FLAT_OUT=build/flat_timing-span \
  IR_SIGNOFF=build/signoff/shilka_evb-span TM2_GDS=$(SPAN_TOP_DIR)/6_final.gds \
  GROUP_RTL="$(SPAN_GROUP_RTL)" MAP_OUT=$(SPAN_CHECKS_DIR)/memory_map
SPAN_OWN_CHECKS := check-scan-shift span-check-xprop-rtl check-xprop-evb_group check-xprop-shilka_evb check-event-counter \
                   flat-timing span-check-floorplan check-topmetal2-gds span-ir-regions check-memory-map \
                   span-check-withdrawn-macro

signoff-checks-span: | signoff-evb_group-span signoff-shilka_evb-span
	mkdir -p build/signoff
	$(MAKE) --no-print-directory test-find-point || echo "make test-find-point (release 1.2)" >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory span-own-checks

.PHONY: span-own-checks span-check-floorplan span-ir-regions
span-own-checks:
	@for check in $(SPAN_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(span_check_args) \
	    || echo "make $$check (release 1.2)" >> $(SIGNOFF_MISSES); \
	done

# The floorplan check and the IR regions on the ECO's final layouts
span-check-floorplan:
	FLOW_LEVEL=evb_group CHECK_DATABASE=$(SPAN_GROUP_DIR)/6_final.odb $(run_openroad) scripts/check_floorplan.tcl
	FLOW_LEVEL=shilka_evb CHECK_DATABASE=$(SPAN_TOP_DIR)/6_final.odb $(run_openroad) scripts/check_floorplan.tcl

span-ir-regions:
	$(MAKE) --no-print-directory ir-regions TOP_DIR=$(SPAN_TOP_DIR) CHECKS_DIR=$(SPAN_CHECKS_DIR) \
	  IR_SIGNOFF=build/signoff/shilka_evb-span

# Four-state simulation of the patched RTL of both levels (the checks of the
# netlists take the ECO's through the variables above)
.PHONY: span-check-xprop-rtl span-check-withdrawn-macro
span-check-xprop-rtl: $(SPAN_SRC)/.done
	$(PYTHON) scripts/check_xprop.py --level evb_group --design $(SPAN_GROUP_RTL) --out $(SPAN_CHECKS_DIR)/xprop/evb_group_rtl_span
	$(PYTHON) scripts/check_xprop.py --level shilka_evb \
	  --design $(SPAN_TOP_RTL) --out $(SPAN_CHECKS_DIR)/xprop/shilka_evb_rtl_span

span-check-withdrawn-macro:
	scripts/check_withdrawn_macro.sh $(SPAN_GROUP_DIR)/6_final.v $(SPAN_TOP_DIR)/6_final.v \
	  build/signoff/evb_group-span/layout/final.v build/signoff/shilka_evb-span/layout/final.v

# The release 1.2 partition cases on release 1.1's RTL, each alone, with the
# patched bench: every case that shows the span fails there, and the longest
# legitimate spill passes
SPAN_BASE_OUT := build/signoff-bench/evb_group-span-base
.PHONY: span-cases-on-1.1
span-cases-on-1.1: $(SPAN_SRC)/.done
	mkdir -p $(dir $(SPAN_BASE_OUT))
	set -o pipefail; ! $(SIGNOFF) run signoff/evb_group-span.toml -D span_design=eco/span/evb_group-base.json \
	  -j $(SIGNOFF_CORES) --only design,bench --out $(SPAN_BASE_OUT) 2>&1 | tee $(SPAN_BASE_OUT).log
	for case in window span_harm span_stall span_unset span_pair; do \
	  grep -q "^        fail run/test=$$case,cases=: BENCH FAIL" $(SPAN_BASE_OUT).log || exit 1; \
	done
	! grep -q 'fail run/test=span_longest' $(SPAN_BASE_OUT).log
	grep -q '^FAIL  bench        4 of 9 items passed' $(SPAN_BASE_OUT).log

# Release 1.2's hand-off views, from the ECO's layouts, and its pin order
# against the released one
.PHONY: handoff-span
handoff-span: $(SPAN_GROUP_DIR)/6_final.gds $(SPAN_TOP_DIR)/6_final.gds
	$(MAKE) --no-print-directory handoff GROUP_DIR=$(SPAN_GROUP_DIR) TOP_DIR=$(SPAN_TOP_DIR) PIN_DIR=build/pin_order-span

# Layout picture of the ECO's partition, by unit, drawn as release 1.1's are
$(PICTURE_DIR)/evb_group-span.dump: $(SPAN_GROUP_DIR)/6_final.odb scripts/layout_dump.tcl flow/evb_group/settings.tcl
	mkdir -p $(PICTURE_DIR)
	PICTURE_LEVEL=evb_group PICTURE_DATABASE=$< PICTURE_DUMP=$@.part \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_dump.tcl
	mv $@.part $@

runs/evb_group-span.png: $(PICTURE_DIR)/evb_group-span.dump scripts/layout_picture.py $(SPAN_SRC)/.done
	klayout -zz -r scripts/layout_picture.py -rd dump=$< -rd rtl=$(SPAN_SRC)/rtl -rd out=$@ -rd picture=units
