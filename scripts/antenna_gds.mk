# Antenna ratios on the final GDS of both levels, included by the root Makefile
# check_antennas reads the routed database, in which a partition's abstract
# and an SRAM's view carry none of the wire and few of the gates inside them,
# and the kit's own antenna deck counts a driver or diode as protecting every
# gate of its net, even one that a lower layer joins to a long wire before
# the diode is joined. The deck is therefore run in a stricter copy, made
# from the kit's deck at run time: a diode or driver counts only from the
# metal layer that joins it to the gate. It reads the whole GDS, macros and
# partitions inside, and takes over half an hour on the top.
# scripts/check_antenna_gds.py reads its report: a cumulated metal ratio up
# to 220 against the limit of 200 stands and is listed, anything more fails.

.PHONY: check-antenna-gds check-antenna-gds-evb_group check-antenna-gds-shilka_evb test-check-antenna-gds

KLAYOUT ?= klayout
ANTENNA_DIR := build/checks/antenna
ANTENNA_DECK := $(ANTENNA_DIR)/strict.drc
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 8

# The copy fails to build if the kit's deck no longer has the lines that the
# three edits change, so the kit's laxer count can never run in its place.
$(ANTENNA_DECK): $(KIT_DECKS)/antenna.drc scripts/antenna_gds.mk
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.part
	grep -q "put('has_diode', 0)" $@.part
	grep -q '{ "d" => diode, var => eval(layer.to_s) }' $@.part
	grep -q "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)" $@.part
	grep -q "^script_dir = '$(KIT_DECKS)'" $@.part
	mv $@.part $@

# run_antenna_deck: GDS, top cell, report
# The deck takes a relative report path from the GDS's folder, and a report
# that it can't write fails only in its log, so the paths are absolute and the
# report is removed first.
define run_antenna_deck
rm -f $(3) $(3).log
$(KLAYOUT) -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) -rd report=$(abspath $(3)) \
  -rd threads=$(ANTENNA_THREADS) > $(3).log 2>&1 || { tail $(3).log; exit 1; }
endef

# Both levels side by side
check-antenna-gds:
	$(MAKE) --no-print-directory -j2 check-antenna-gds-evb_group check-antenna-gds-shilka_evb

check-antenna-gds-evb_group: $(GROUP_DIR)/6_final.gds $(ANTENNA_DECK)
	$(call run_antenna_deck,$<,evb_group,$(ANTENNA_DIR)/evb_group.lyrdb)
	$(PYTHON) scripts/check_antenna_gds.py evb_group $(ANTENNA_DIR)/evb_group.lyrdb

check-antenna-gds-shilka_evb: $(TOP_DIR)/6_final.gds $(ANTENNA_DECK)
	$(call run_antenna_deck,$<,shilka_evb,$(ANTENNA_DIR)/shilka_evb.lyrdb)
	$(PYTHON) scripts/check_antenna_gds.py shilka_evb $(ANTENNA_DIR)/shilka_evb.lyrdb

# The check must fail on an inverter with a long Metal4 line on its input and
# on the same with a diode joined only on Metal5, pass with the diode joined
# on Metal1, and fail on a missing report and on one cut short.
ANTENNA_CASES := $(ANTENNA_DIR)/cases
test-check-antenna-gds: $(ANTENNA_DECK)
	rm -rf $(ANTENNA_CASES)
	mkdir -p $(ANTENNA_CASES)
	$(KLAYOUT) -zz -r scripts/antenna_cases.py \
	  -rd cells=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds -rd out=$(ANTENNA_CASES)
	for case in open low high; do \
	  $(KLAYOUT) -b -r $(ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_CASES))/antenna_$$case.gds \
	    -rd topcell=antenna_$$case -rd report=$(abspath $(ANTENNA_CASES))/$$case.lyrdb -rd threads=2 > $(ANTENNA_CASES)/$$case.log 2>&1 \
	    || { tail $(ANTENNA_CASES)/$$case.log; exit 1; }; \
	done
	! $(PYTHON) scripts/check_antenna_gds.py open $(ANTENNA_CASES)/open.lyrdb > $(ANTENNA_CASES)/open.txt
	grep -q '^FAIL  open: antenna_open gate at .*: 416 on Metal4 against 200' $(ANTENNA_CASES)/open.txt
	! $(PYTHON) scripts/check_antenna_gds.py high $(ANTENNA_CASES)/high.lyrdb > $(ANTENNA_CASES)/high.txt
	grep -q '^FAIL  high: antenna_high gate at .*: 416 on Metal4 against 200' $(ANTENNA_CASES)/high.txt
	$(PYTHON) scripts/check_antenna_gds.py low $(ANTENNA_CASES)/low.lyrdb
	! $(PYTHON) scripts/check_antenna_gds.py missing $(ANTENNA_CASES)/missing.lyrdb
	head -c 2000 $(ANTENNA_CASES)/open.lyrdb > $(ANTENNA_CASES)/cut.lyrdb
	! $(PYTHON) scripts/check_antenna_gds.py cut $(ANTENNA_CASES)/cut.lyrdb
	cat $(ANTENNA_CASES)/open.txt $(ANTENNA_CASES)/high.txt
	@echo "PASS  test-check-antenna-gds: the check fails on both bad cases and a broken report, and passes the good one"
