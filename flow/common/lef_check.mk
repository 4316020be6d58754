# ===========================================================================
# lef_check.mk : pins and obstructions of both levels' abstracts
# ===========================================================================

# The written abstracts of a build, or those of its hand-off, e.g.
# CHECK_TOP_LEF=build/handoff/ttag_top/ttag_top.lef
CHECK_TOP_LEF  ?= $(TOP_VIEWS)/ttag_top.lef
CHECK_TILE_LEF ?= $(TILE_VIEWS)/ttag_tile.lef
LEF_CHECK_DIR  ?= $(CHECKS_DIR)/lef

.PHONY: check-lef check-lef-bad

check-lef:
	mkdir -p $(LEF_CHECK_DIR)
	python3 scripts/check_lef.py $(CHECK_TOP_LEF) $(CHECK_TILE_LEF) 2>&1 | tee $(LEF_CHECK_DIR)/check.log

# ---------------------------------------------------------------------------
# Bad inputs, each of which the check must reject
# ---------------------------------------------------------------------------

check-lef-bad:
	mkdir -p $(LEF_CHECK_DIR)/bad
	python3 tests/cases/lef_bad/break_lef.py $(CHECK_TOP_LEF) $(LEF_CHECK_DIR)/bad/m9_gap.lef drop-obstruction M9
	$(call expect_fail,$(LEF_CHECK_DIR)/bad/m9_gap.log,check_lef, \
	  python3 scripts/check_lef.py $(LEF_CHECK_DIR)/bad/m9_gap.lef)
	tail -1 $(LEF_CHECK_DIR)/bad/m9_gap.log | grep -q "M9 leaves .* um2 of the outline open"
	python3 tests/cases/lef_bad/break_lef.py $(CHECK_TOP_LEF) $(LEF_CHECK_DIR)/bad/jet_pin_m5.lef move-pin 'jet_in_data[0]' M5
	$(call expect_fail,$(LEF_CHECK_DIR)/bad/jet_pin_m5.log,check_lef, \
	  python3 scripts/check_lef.py $(LEF_CHECK_DIR)/bad/jet_pin_m5.lef)
	tail -1 $(LEF_CHECK_DIR)/bad/jet_pin_m5.log | grep -q "pin jet_in_data\[0\] on M5, not on M4 or M6"
	python3 tests/cases/lef_bad/break_lef.py $(CHECK_TILE_LEF) $(LEF_CHECK_DIR)/bad/ring_in_m5.lef move-pin ring_in M5
	$(call expect_fail,$(LEF_CHECK_DIR)/bad/ring_in_m5.log,check_lef, \
	  python3 scripts/check_lef.py $(LEF_CHECK_DIR)/bad/ring_in_m5.lef)
	tail -1 $(LEF_CHECK_DIR)/bad/ring_in_m5.log | grep -q "pin ring_in on M5, not on M4"
