# ===========================================================================
# handoff_sdc.mk : standalone hand-off constraints and their check
# ===========================================================================

# HANDOFF_DIR comes from the top's back end. Point it at another hand-off
# folder to write or check that one.
HANDOFF_SDC_WORK  ?= build/handoff_sdc
HANDOFF_SDC_JOBS  ?= 4
HANDOFF_SDC_MODES := func ring shift views
HANDOFF_SDC_STA   := sta -no_init -no_splash -exit
HANDOFF_SDC_CHECK := python3 scripts/handoff_sdc_check.py --handoff $(HANDOFF_DIR) \
                     --jobs $(HANDOFF_SDC_JOBS) --flow-home $(FLOW_HOME)
HANDOFF_SDC_FILES := $(foreach level,ttag_tile ttag_top,$(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_DIR)/$(level)/sdc/$(level).$(mode).sdc))

# ---------------------------------------------------------------------------
# Written constraints
# ---------------------------------------------------------------------------

# One session for each level and mode, on the netlist and parasitics
# already in the hand-off folder. The top's sessions read the tile's views
# from there too.
$(HANDOFF_DIR)/%.sdc: scripts/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_SDC_WORK)/logs
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LEVEL=$(firstword $(subst ., ,$(@F))) \
	HANDOFF_MODE=$(word 2,$(subst ., ,$(@F))) HANDOFF_OUT=$@ \
	$(HANDOFF_SDC_STA) scripts/handoff_sdc.tcl > $(HANDOFF_SDC_WORK)/logs/$(@F).log 2>&1 \
	  || { tail -3 $(HANDOFF_SDC_WORK)/logs/$(@F).log; exit 1; }
	grep -E '^(Reference|Wrote) ' $(HANDOFF_SDC_WORK)/logs/$(@F).log

# Called by the hand-off after its netlists, parasitics and views are in
# place. The folder's earlier constraints are removed first.
.PHONY: handoff-sdc
handoff-sdc:
	rm -rf $(HANDOFF_DIR)/ttag_tile/sdc $(HANDOFF_DIR)/ttag_top/sdc
	$(MAKE) --no-print-directory -j$(HANDOFF_SDC_JOBS) HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_SDC_FILES)

# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

# Each level and mode is timed with the written file and with the
# repository's, and the two must agree. The table goes to runs/.
.PHONY: check-handoff-sdc check-handoff-sdc-bad
check-handoff-sdc:
	mkdir -p $(HANDOFF_SDC_WORK)/check
	$(HANDOFF_SDC_CHECK) --work $(HANDOFF_SDC_WORK)/check --table $(HANDOFF_SDC_WORK)/check/ttag_handoff_sdc_check.txt \
	  2>&1 | tee $(HANDOFF_SDC_WORK)/check.log
	cp $(HANDOFF_SDC_WORK)/check/ttag_handoff_sdc_check.txt runs/ttag_handoff_sdc_check.txt

# sdc_expect_fail: log, reason, command
define sdc_expect_fail
	if $(3) > $(1) 2>&1; then cat $(1); echo "handoff_sdc_check passed a bad input"; exit 1; fi
	tail -1 $(1)
	tail -1 $(1) | grep -q "^FAIL handoff_sdc_check .*$(2)"
endef

# The tile's written func file loses its output budgets, which leaves the
# paths to its outputs untimed. Then the hand-off folder is one that does
# not exist.
HANDOFF_SDC_BAD := $(HANDOFF_SDC_WORK)/bad

check-handoff-sdc-bad:
	mkdir -p $(HANDOFF_SDC_BAD)/check
	grep -v '^set_output_delay ' $(HANDOFF_DIR)/ttag_tile/sdc/ttag_tile.func.sdc \
	  > $(HANDOFF_SDC_BAD)/ttag_tile.func.sdc
	$(call sdc_expect_fail,$(HANDOFF_SDC_BAD)/no_outputs.log,ttag_tile func: setup endpoints at SS, \
	  $(HANDOFF_SDC_CHECK) --work $(HANDOFF_SDC_BAD)/check --only ttag_tile:func \
	  --written ttag_tile:func=$(HANDOFF_SDC_BAD)/ttag_tile.func.sdc)
	$(call sdc_expect_fail,$(HANDOFF_SDC_BAD)/missing.log,missing input, \
	  python3 scripts/handoff_sdc_check.py --handoff $(HANDOFF_SDC_BAD)/none --flow-home $(FLOW_HOME) \
	  --work $(HANDOFF_SDC_BAD)/check --only ttag_tile:func)
