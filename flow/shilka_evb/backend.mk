# Clock trees, routing and final layout of the top shilka_evb, included by the root Makefile

# Clocked views of the partition
# They are read from the partition's database with its tree built, which the
# partition's own flow makes.
TOP_VIEWS := $(TOP_DIR)/partition_views
PARTITION_CLOCKED ?= $(GROUP_DIR)/4_cts.odb

.PHONY: cts-shilka_evb route-shilka_evb eco-shilka_evb final-shilka_evb partition-views-shilka_evb check-topmetal2-shilka_evb

cts-shilka_evb: $(TOP_DIR)/4_cts.odb
route-shilka_evb: $(TOP_DIR)/5_2_route.odb
eco-shilka_evb: $(TOP_DIR)/5_4_eco_route.odb
final-shilka_evb: $(TOP_DIR)/6_final.gds
partition-views-shilka_evb: $(TOP_VIEWS)/.done

TOP_SCRIPTS := flow/common/open.tcl flow/common/antennas.tcl flow/shilka_evb/settings.tcl flow/shilka_evb/clocks.tcl flow/shilka_evb/eco_procs.tcl

$(TOP_VIEWS)/.done: $(PARTITION_CLOCKED) flow/shilka_evb/partition_views.tcl
	mkdir -p $(TOP_VIEWS) $(TOP_DIR)/logs
	for corner in $(GROUP_CORNERS); do \
	  FLOW_LEVEL=evb_group FLOW_OUT=$(dir $(PARTITION_CLOCKED)) FLOW_CORNER=$$corner FLOW_VIEWS=$(TOP_VIEWS) \
	    $(run_openroad) -log $(TOP_DIR)/logs/partition_views_$$corner.log flow/shilka_evb/partition_views.tcl || exit 1; \
	done
	touch $@

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(TOP_VIEWS)/.done flow/shilka_evb/cts.tcl $(TOP_SCRIPTS)
	FLOW_LEVEL=shilka_evb FLOW_OUT=$(TOP_DIR) \
	  $(run_openroad_top) -log $(TOP_DIR)/logs/4_cts.log flow/shilka_evb/cts.tcl

$(TOP_DIR)/4_1_diodes.odb: $(TOP_DIR)/4_cts.odb flow/shilka_evb/partition_diodes.tcl $(TOP_SCRIPTS)
	FLOW_LEVEL=shilka_evb FLOW_OUT=$(TOP_DIR) \
	  $(run_openroad_top) -log $(TOP_DIR)/logs/4_1_diodes.log flow/shilka_evb/partition_diodes.tcl

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_1_diodes.odb flow/shilka_evb/global_route.tcl $(TOP_SCRIPTS)
	FLOW_LEVEL=shilka_evb FLOW_OUT=$(TOP_DIR) \
	  $(run_openroad_top) -log $(TOP_DIR)/logs/5_1_grt.log flow/shilka_evb/global_route.tcl

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb flow/common/detail_route.tcl flow/common/antennas.tcl
	FLOW_LEVEL=shilka_evb FLOW_OUT=$(TOP_DIR) \
	  $(run_openroad_top_route) -log $(TOP_DIR)/logs/5_2_route.log flow/common/detail_route.tcl

# ECO on the routed layout, the last stage before the final layout
# The slew, load, setup and hold misses that are left are repaired on the
# extracted wires of the routed top, and only the nets that repair changes
# are routed again, in the routed database itself. With nothing to repair,
# the layout passes through unchanged. Extraction rewrites the wires of its
# session's database, so it runs in a session of its own (runs/eco-1.rst).
$(TOP_DIR)/5_3_eco.spef: $(TOP_DIR)/5_2_route.odb flow/shilka_evb/eco.tcl $(TOP_SCRIPTS)
	FLOW_LEVEL=shilka_evb FLOW_OUT=$(TOP_DIR) \
	  $(run_openroad_top) -log $(TOP_DIR)/logs/5_3_eco.log flow/shilka_evb/eco.tcl

$(TOP_DIR)/5_4_eco_route.odb: $(TOP_DIR)/5_3_eco.spef flow/shilka_evb/eco_route.tcl flow/shilka_evb/fences.tcl $(TOP_SCRIPTS)
	FLOW_LEVEL=shilka_evb FLOW_OUT=$(TOP_DIR) \
	  $(run_openroad_top_route) -log $(TOP_DIR)/logs/5_4_eco_route.log flow/shilka_evb/eco_route.tcl

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/5_4_eco_route.odb flow/shilka_evb/final.tcl $(TOP_SCRIPTS)
	FLOW_LEVEL=shilka_evb FLOW_OUT=$(TOP_DIR) \
	  $(run_openroad_top) -log $(TOP_DIR)/logs/6_final.log flow/shilka_evb/final.tcl

# The partitions' own GDS goes in, so the top's is streamed again when it
# changes.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(GROUP_DIR)/6_final.gds flow/shilka_evb/stream_gds.py
	klayout -zz -r flow/shilka_evb/stream_gds.py -rd design=shilka_evb -rd folder=$(TOP_DIR) \
	  -rd platform=$(PLATFORM) -rd partition_lef=$(GROUP_ABSTRACT)/evb_group.lef \
	  -rd partition_gds=$(GROUP_DIR)/6_final.gds >$(TOP_DIR)/logs/6_gds.log 2>&1 \
	  || { tail $(TOP_DIR)/logs/6_gds.log; exit 1; }

# Wide TopMetal2 lines keep their spacing on the final layout (the kit's TM2.bR).
check-topmetal2-shilka_evb: $(TOP_DIR)/6_final.odb
	FLOW_LEVEL=shilka_evb FLOW_OUT=$(TOP_DIR) FLOW_DATABASE=$< \
	  $(run_openroad) flow/shilka_evb/topmetal2_spacing.tcl
