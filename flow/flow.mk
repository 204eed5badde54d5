# Physical design flow of Shilka-EVB, included by the root Makefile

PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad
THREADS  ?= 4
ROUTE_THREADS ?= 8
PAGES    ?= 64

PLATFORM  := build/platform
KIT       := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
WITHDRAWN := RM_IHPSG13_1P_1024x64_c2_bm_bist
INDEX_RAM := RM_IHPSG13_1P_512x32_c2_bm_bist
STORE_RAM := RM_IHPSG13_1P_512x64_c2_bm_bist

# The planned page count builds in build/evb_group; any other in its own folder
GROUP_DIR ?= build/evb_group$(if $(filter-out 64,$(PAGES)),-pages$(PAGES))
TOP_DIR   ?= build/shilka_evb
# The partition's early abstract that the top's floorplan reads
GROUP_ABSTRACT ?= build/evb_group/abstract

# RTL file lists come from each level's design description
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
GROUP_RTL ?= $(call design_files,evb_group)
TOP_RTL   ?= $(call design_files,shilka_evb)

# LENIENT=1 lets a stage go on past unconstrained endpoints, to study a level
LENIENT ?= 0
run_openroad = FLOW_LENIENT=$(LENIENT) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
run_openroad_route = FLOW_LENIENT=$(LENIENT) $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) -exit
# The top's layout was built at six threads, and ten for detailed routing.
# Results depend on the thread count, so these stay pinned.
TOP_THREADS ?= 6
TOP_ROUTE_THREADS ?= 10
run_openroad_top = FLOW_LENIENT=$(LENIENT) $(OPENROAD) -no_init -no_splash -threads $(TOP_THREADS) -exit
run_openroad_top_route = FLOW_LENIENT=$(LENIENT) $(OPENROAD) -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit

.PHONY: platform synth-evb_group floorplan-evb_group place-evb_group abstract-evb_group \
        cts-evb_group route-evb_group final-evb_group views-evb_group \
        synth-shilka_evb floorplan-shilka_evb place-shilka_evb ci-flow \
        check-floorplan check-floorplan-evb_group check-floorplan-shilka_evb check-withdrawn-macro \
        test-check-floorplan test-check-withdrawn-macro

# Technology set-up
# A run-time copy of the kit's flow platform, without the withdrawn 1024x64
# SRAM and with the 512x32 index SRAM added from the kit. The platform's
# timing views of the 512x64 SRAM give max_capacitance in farads against a
# unit of pF, which reads as zero, so they come from the kit's own release.
platform: $(PLATFORM)/.done

$(PLATFORM)/.done:
	rm -rf $(PLATFORM)
	mkdir -p $(PLATFORM)
	cp -r $(KIT)/. $(PLATFORM)/
	chmod -R u+w $(PLATFORM)
	rm -f $(PLATFORM)/*/$(WITHDRAWN).* $(PLATFORM)/*/$(WITHDRAWN)_*
	sed -i '/$(WITHDRAWN)/d' $(PLATFORM)/sg13g2_update.py
	cp $(SRAM_VIEWS)/lef/$(INDEX_RAM).lef $(PLATFORM)/lef/
	cp $(SRAM_VIEWS)/gds/$(INDEX_RAM).gds $(PLATFORM)/gds/
	cp $(SRAM_VIEWS)/verilog/$(INDEX_RAM).v $(PLATFORM)/verilog/
	cp $(SRAM_VIEWS)/lib/$(INDEX_RAM)_*.lib $(PLATFORM)/lib/
	cp $(SRAM_VIEWS)/lib/$(STORE_RAM)_*.lib $(PLATFORM)/lib/
	! grep -rlI $(WITHDRAWN) $(PLATFORM)
	! ls $(PLATFORM)/*/* | grep $(WITHDRAWN)
	touch $@

# Partition
synth-evb_group: $(GROUP_DIR)/1_synth.v
floorplan-evb_group: $(GROUP_DIR)/2_floorplan.odb
place-evb_group: $(GROUP_DIR)/3_place.odb
abstract-evb_group: $(GROUP_DIR)/abstract/evb_group.lef

$(GROUP_DIR)/1_synth.v: flow/common/synth.tcl $(GROUP_RTL) | $(PLATFORM)/.done
	mkdir -p $(GROUP_DIR)/logs
	FLOW_LEVEL=evb_group FLOW_OUT=$(GROUP_DIR) FLOW_PAGES=$(PAGES) FLOW_RTL="$(GROUP_RTL)" TMPDIR=/tmp \
	  $(YOSYS) -q -l $(GROUP_DIR)/logs/1_synth.log -c flow/common/synth.tcl
	@cat $(GROUP_DIR)/reports/synth_cells.txt

$(GROUP_DIR)/2_floorplan.odb: $(GROUP_DIR)/1_synth.v flow/common/open.tcl flow/evb_group/settings.tcl \
                              flow/evb_group/floorplan.tcl flow/evb_group/pdn.tcl flow/evb_group/pins.tcl \
                              constraints/evb_group.func.sdc constraints/evb_group.scan.sdc
	FLOW_LEVEL=evb_group FLOW_OUT=$(GROUP_DIR) \
	  $(run_openroad) -log $(GROUP_DIR)/logs/2_floorplan.log flow/evb_group/floorplan.tcl

$(GROUP_DIR)/3_1_scan.odb: $(GROUP_DIR)/2_floorplan.odb flow/common/scan_place.tcl flow/common/scan_chains.tcl \
                       flow/evb_group/scan.tcl flow/evb_group/pins.tcl
	FLOW_LEVEL=evb_group FLOW_OUT=$(GROUP_DIR) \
	  $(run_openroad) -log $(GROUP_DIR)/logs/3_1_scan.log flow/common/scan_place.tcl

$(GROUP_DIR)/3_2_gpl.odb: $(GROUP_DIR)/3_1_scan.odb flow/common/global_place.tcl
	FLOW_LEVEL=evb_group FLOW_OUT=$(GROUP_DIR) \
	  $(run_openroad) -log $(GROUP_DIR)/logs/3_2_gpl.log flow/common/global_place.tcl

$(GROUP_DIR)/3_place.odb: $(GROUP_DIR)/3_2_gpl.odb flow/common/detail_place.tcl
	FLOW_LEVEL=evb_group FLOW_OUT=$(GROUP_DIR) \
	  $(run_openroad) -log $(GROUP_DIR)/logs/3_place.log flow/common/detail_place.tcl

# Clock tree, routing and final layout
cts-evb_group: $(GROUP_DIR)/4_cts.odb
route-evb_group: $(GROUP_DIR)/5_2_route.odb
final-evb_group: $(GROUP_DIR)/6_final.gds
views-evb_group: $(GROUP_DIR)/views/evb_group.lef

$(GROUP_DIR)/4_cts.odb: $(GROUP_DIR)/3_place.odb flow/common/cts.tcl
	FLOW_LEVEL=evb_group FLOW_OUT=$(GROUP_DIR) \
	  $(run_openroad) -log $(GROUP_DIR)/logs/4_cts.log flow/common/cts.tcl

# Antenna diodes at the inputs and the SRAMs' inputs
$(GROUP_DIR)/4_1_diodes.odb: $(GROUP_DIR)/4_cts.odb flow/evb_group/diodes.tcl flow/common/antennas.tcl
	FLOW_LEVEL=evb_group FLOW_OUT=$(GROUP_DIR) \
	  $(run_openroad) -log $(GROUP_DIR)/logs/4_1_diodes.log flow/evb_group/diodes.tcl

$(GROUP_DIR)/5_1_grt.odb: $(GROUP_DIR)/4_1_diodes.odb flow/common/global_route.tcl flow/common/antennas.tcl
	FLOW_LEVEL=evb_group FLOW_OUT=$(GROUP_DIR) \
	  $(run_openroad) -log $(GROUP_DIR)/logs/5_1_grt.log flow/common/global_route.tcl

# The detailed router scales well, so it alone gets eight threads.
$(GROUP_DIR)/5_2_route.odb: $(GROUP_DIR)/5_1_grt.odb flow/common/detail_route.tcl flow/common/antennas.tcl
	FLOW_LEVEL=evb_group FLOW_OUT=$(GROUP_DIR) \
	  $(run_openroad_route) -log $(GROUP_DIR)/logs/5_2_route.log flow/common/detail_route.tcl

$(GROUP_DIR)/6_final.odb: $(GROUP_DIR)/5_2_route.odb flow/common/final.tcl
	FLOW_LEVEL=evb_group FLOW_OUT=$(GROUP_DIR) \
	  $(run_openroad) -log $(GROUP_DIR)/logs/6_final.log flow/common/final.tcl

$(GROUP_DIR)/6_final.gds: $(GROUP_DIR)/6_final.odb flow/common/stream_gds.py
	klayout -zz -r flow/common/stream_gds.py -rd design=evb_group -rd folder=$(GROUP_DIR) \
	  -rd platform=$(PLATFORM) -rd macros="$(STORE_RAM) $(INDEX_RAM)" >$(GROUP_DIR)/logs/6_gds.log 2>&1 \
	  || { tail $(GROUP_DIR)/logs/6_gds.log; exit 1; }

# Views for the top from the final layout, one session a corner
$(GROUP_DIR)/views/evb_group.lef: $(GROUP_DIR)/6_final.odb flow/evb_group/views.tcl
	mkdir -p $(GROUP_DIR)/views
	for corner in $(GROUP_CORNERS); do \
	  FLOW_LEVEL=evb_group FLOW_OUT=$(GROUP_DIR) FLOW_CORNER=$$corner \
	    $(run_openroad) -log $(GROUP_DIR)/logs/views_$$corner.log flow/evb_group/views.tcl || exit 1; \
	done

# Early abstract for the top, one session a corner
GROUP_CORNERS := slow fast typ
$(GROUP_DIR)/abstract/evb_group.lef: $(GROUP_DIR)/3_place.odb flow/evb_group/abstract.tcl
	mkdir -p $(GROUP_DIR)/abstract
	for corner in $(GROUP_CORNERS); do \
	  FLOW_LEVEL=evb_group FLOW_OUT=$(GROUP_DIR) FLOW_CORNER=$$corner \
	    $(run_openroad) -log $(GROUP_DIR)/logs/abstract_$$corner.log flow/evb_group/abstract.tcl || exit 1; \
	done

# Top
synth-shilka_evb: $(TOP_DIR)/1_synth.v
floorplan-shilka_evb: $(TOP_DIR)/2_floorplan.odb
place-shilka_evb: $(TOP_DIR)/3_place.odb

$(TOP_DIR)/1_synth.v: flow/common/synth.tcl $(TOP_RTL) | $(PLATFORM)/.done
	mkdir -p $(TOP_DIR)/logs
	FLOW_LEVEL=shilka_evb FLOW_OUT=$(TOP_DIR) FLOW_PAGES=64 FLOW_RTL="$(TOP_RTL)" TMPDIR=/tmp \
	  $(YOSYS) -q -l $(TOP_DIR)/logs/1_synth.log -c flow/common/synth.tcl
	@cat $(TOP_DIR)/reports/synth_cells.txt

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v $(GROUP_ABSTRACT)/evb_group.lef flow/common/open.tcl \
                            flow/shilka_evb/pins.tcl doc/pins/shilka_evb.txt flow/shilka_evb/fences.tcl \
                            flow/shilka_evb/settings.tcl flow/shilka_evb/floorplan.tcl flow/shilka_evb/pdn.tcl \
                            constraints/shilka_evb.func.sdc constraints/shilka_evb.scan.sdc
	FLOW_LEVEL=shilka_evb FLOW_OUT=$(TOP_DIR) \
	  $(run_openroad_top) -log $(TOP_DIR)/logs/2_floorplan.log flow/shilka_evb/floorplan.tcl

$(TOP_DIR)/3_1_scan.odb: $(TOP_DIR)/2_floorplan.odb flow/common/scan_place.tcl flow/common/scan_chains.tcl \
                       flow/shilka_evb/scan.tcl flow/shilka_evb/pins.tcl doc/pins/shilka_evb.txt
	FLOW_LEVEL=shilka_evb FLOW_OUT=$(TOP_DIR) \
	  $(run_openroad_top) -log $(TOP_DIR)/logs/3_1_scan.log flow/common/scan_place.tcl

$(TOP_DIR)/3_2_gpl.odb: $(TOP_DIR)/3_1_scan.odb flow/common/global_place.tcl flow/shilka_evb/fences.tcl
	FLOW_LEVEL=shilka_evb FLOW_OUT=$(TOP_DIR) \
	  $(run_openroad_top) -log $(TOP_DIR)/logs/3_2_gpl.log flow/common/global_place.tcl

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_2_gpl.odb flow/common/detail_place.tcl
	FLOW_LEVEL=shilka_evb FLOW_OUT=$(TOP_DIR) \
	  $(run_openroad_top) -log $(TOP_DIR)/logs/3_place.log flow/common/detail_place.tcl

# Floorplan, scan and memory checks
check-withdrawn-macro:
	scripts/check_withdrawn_macro.sh

check-floorplan: check-floorplan-evb_group check-floorplan-shilka_evb

# FLOOR_STAGE=6_final checks the final layouts
FLOOR_STAGE ?= 3_place

check-floorplan-evb_group: $(GROUP_DIR)/$(FLOOR_STAGE).odb
	FLOW_LEVEL=evb_group CHECK_DATABASE=$< $(run_openroad) scripts/check_floorplan.tcl

check-floorplan-shilka_evb: $(TOP_DIR)/$(FLOOR_STAGE).odb
	FLOW_LEVEL=shilka_evb CHECK_DATABASE=$< $(run_openroad) scripts/check_floorplan.tcl

# Each check must reject its bad case, and must reach its verdict to do so.
# The top's case must fail on the spine's mouth, both for the cell in it from
# outside the north spine and for the nets across it, and on a top chain
# whose last register drives a port of its own. It reads the partition's early abstract, which
# ci-flow builds first. A partition filled to 57% must fail on utilization,
# and show it as open where a pending file lists the row.
FLOOR_CASES := build/checks/floorplan
test-check-floorplan: | $(PLATFORM)/.done
	mkdir -p $(FLOOR_CASES)
	for level in evb_group shilka_evb; do \
	  FLOW_LEVEL=$$level CHECK_DATABASE=tests/cases/floorplan/$${level}_bad.def \
	    $(run_openroad) scripts/check_floorplan.tcl > $(FLOOR_CASES)/$${level}_bad.log; \
	  status=$$?; grep -v '^\[INFO' $(FLOOR_CASES)/$${level}_bad.log; \
	  test $$status -ne 0 || exit 1; \
	  grep -q '^check_floorplan: FAIL' $(FLOOR_CASES)/$${level}_bad.log || exit 1; \
	done
	grep -q "^FAIL  no cell but the north spine's in the spine's mouth" $(FLOOR_CASES)/shilka_evb_bad.log
	grep -q "^FAIL  [0-9]* nets across the spine's mouth" $(FLOOR_CASES)/shilka_evb_bad.log
	grep -q '^FAIL  scan chain scan_in\[16\] ends on a register that drives only scan_out\[16\]' $(FLOOR_CASES)/shilka_evb_bad.log
	python3 tests/cases/floorplan/write_evb_group_full.py tests/cases/floorplan/evb_group_bad.def $(FLOOR_CASES)/evb_group_full.def
	! FLOW_LEVEL=evb_group CHECK_DATABASE=$(FLOOR_CASES)/evb_group_full.def CHECK_PENDING=/dev/null \
	  $(run_openroad) scripts/check_floorplan.tcl > $(FLOOR_CASES)/evb_group_full.log
	grep -q '^FAIL  utilization 57\.[0-9]*% (buffers and ties aside) at most 53\.0%$$' $(FLOOR_CASES)/evb_group_full.log
	printf 'utilization   over the target\n' > $(FLOOR_CASES)/pending
	! FLOW_LEVEL=evb_group CHECK_DATABASE=$(FLOOR_CASES)/evb_group_full.def CHECK_PENDING=$(FLOOR_CASES)/pending \
	  $(run_openroad) scripts/check_floorplan.tcl > $(FLOOR_CASES)/evb_group_full_open.log
	grep -q '^OPEN  utilization 57\.[0-9]*% .* (row utilization of $(FLOOR_CASES)/pending)$$' $(FLOOR_CASES)/evb_group_full_open.log

test-check-withdrawn-macro:
	! scripts/check_withdrawn_macro.sh tests/cases/withdrawn_macro/evb_store_bank.v

# Continuous integration: the partition through placement, with the stages'
# own checks (unmatched constraint, unconstrained endpoint, illegal macro,
# unconnected supply), then the floorplan and memory checks, and the top
# through placement on the partition's early views, with its own floorplan
# check (the nets across the spine's mouth among them).
ci-flow: $(GROUP_DIR)/3_place.odb
	$(MAKE) -f flow/flow.mk check-withdrawn-macro check-floorplan-evb_group
	$(MAKE) -f flow/flow.mk abstract-evb_group place-shilka_evb check-floorplan-shilka_evb
