# TopMetal2 spacing on the final GDS, included by the root Makefile

KLAYOUT      ?= klayout
PYTHON       ?= python3
TOP_DIR      ?= build/shilka_evb
TM2_GDS      ?= $(TOP_DIR)/6_final.gds
TM2_TOP      ?= shilka_evb
TM2_CASES    := tests/cases/topmetal2_spacing
TM2_TEST_OUT ?= build/checks/test/topmetal2

.PHONY: check-topmetal2-gds test-check-topmetal2-gds

tm2_check = $(KLAYOUT) -b -r scripts/topmetal2_spacing.py

# Wide TopMetal2 lines keep their spacing (the kit's TM2.bR). This target
# reads the GDS and never builds it.
check-topmetal2-gds:
	$(tm2_check) -rd gds=$(TM2_GDS) -rd top=$(TM2_TOP)

# The good case holds two wide lines 6 um apart and two narrow lines 2 um
# apart. In the bad case the two wide lines are 3 um apart over 60 um.
test-check-topmetal2-gds:
	rm -rf $(TM2_TEST_OUT)
	$(PYTHON) $(TM2_CASES)/write_case.py $(TM2_TEST_OUT)
	set -o pipefail; $(tm2_check) -rd gds=$(TM2_TEST_OUT)/good.gds -rd top=topmetal2_case \
	  2>&1 | tee $(TM2_TEST_OUT)/good.log
	grep -q '^PASS  TopMetal2 spacing: 2 wide lines' $(TM2_TEST_OUT)/good.log
	set -o pipefail; ! $(tm2_check) -rd gds=$(TM2_TEST_OUT)/bad.gds -rd top=topmetal2_case \
	  2>&1 | tee $(TM2_TEST_OUT)/bad.log
	grep -q '^FAIL  TM2.bR 3.000 um apart over 60.000 um between wide lines' $(TM2_TEST_OUT)/bad.log
	grep -q '^TM2.bR violations: 1$$' $(TM2_TEST_OUT)/bad.log
