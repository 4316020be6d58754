# ===========================================================================
# floorplan_check.mk : top floorplan and scan port targets
# ===========================================================================

# Included by the Makefile, whose shell runs with pipefail

TOP_FLOORPLAN_DB     ?= build/ttag_top/6_final.odb
TOP_FLOORPLAN_PLACED := build/ttag_top/3_3_placed.odb
TOP_FLOORPLAN_DIR    := build/checks/floorplan_top
TOP_FLOORPLAN_PYTHON := openroad -no_init -no_splash -exit -python
TOP_FLOORPLAN_CHECK  := $(TOP_FLOORPLAN_PYTHON) scripts/check_floorplan_top.py --settings flow/top/settings.tcl
TOP_FLOORPLAN_BAD    := $(TOP_FLOORPLAN_DIR)/south_row_r0

.PHONY: check-floorplan-top check-floorplan-top-bad

# ---------------------------------------------------------------------------
# Placed and routed top
# ---------------------------------------------------------------------------

check-floorplan-top: $(TOP_DIR)/3_3_placed.odb $(TOP_DIR)/6_final.odb
	mkdir -p $(TOP_FLOORPLAN_DIR)
	$(TOP_FLOORPLAN_CHECK) --db $(TOP_FLOORPLAN_PLACED) --stage placed 2>&1 | tee $(TOP_FLOORPLAN_DIR)/3_3_placed.log
	$(TOP_FLOORPLAN_CHECK) --db $(TOP_FLOORPLAN_DB) 2>&1 | tee $(TOP_FLOORPLAN_DIR)/$(basename $(notdir $(TOP_FLOORPLAN_DB))).log

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# The placed top with its south row turned to R0, so the tiles' orientation
# and the side of their pins must both fail
check-floorplan-top-bad: $(TOP_DIR)/3_3_placed.odb
	mkdir -p $(TOP_FLOORPLAN_DIR)
	$(TOP_FLOORPLAN_PYTHON) tests/cases/floorplan_top_bad/south_row_r0.py $(TOP_FLOORPLAN_PLACED) $(TOP_FLOORPLAN_BAD).odb
	if $(TOP_FLOORPLAN_CHECK) --db $(TOP_FLOORPLAN_BAD).odb > $(TOP_FLOORPLAN_BAD).log 2>&1; then \
	  cat $(TOP_FLOORPLAN_BAD).log; echo "check_floorplan_top passed a bad database"; exit 1; fi
	grep "^FAIL" $(TOP_FLOORPLAN_BAD).log
	tail -1 $(TOP_FLOORPLAN_BAD).log | grep -q "^FAIL check_floorplan_top south_row_r0.odb placed: "
	grep -q "^FAIL  tile orientation " $(TOP_FLOORPLAN_BAD).log
	grep -q "^FAIL  tile pins face the spine " $(TOP_FLOORPLAN_BAD).log
