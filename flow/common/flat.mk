# ===========================================================================
# flat.mk : flat timing of the top with its eight tiles
# ===========================================================================

FLAT_DIR      := build/flat_timing
FLAT_BAD_DIR  := build/flat_timing_bad
FLAT_THREADS  ?= 2
FLAT_STA      := sta -no_init -no_splash -threads $(FLAT_THREADS) -exit

# ---------------------------------------------------------------------------
# Development inputs
# ---------------------------------------------------------------------------

# FLAT_DEV=1 times the top's clock tree database instead of its routed
# files, without the top's parasitics or, with FLAT_DEV_WIRES=estimate,
# with their placement estimate. The verdict then reads DEV.
FLAT_DEV       ?= 0
FLAT_DEV_DB    ?= build/ttag_top/prev1/4_cts.odb
FLAT_DEV_WIRES ?= none
FLAT_DEV_DIR   := $(FLAT_DIR)/dev

$(FLAT_DEV_DIR)/ttag_top.v $(FLAT_DEV_DIR)/ttag_top_estimate.spef &: $(FLAT_DEV_DB) scripts/flat_dev_inputs.tcl
	mkdir -p $(FLAT_DEV_DIR)
	FLAT_DEV_DB=$(FLAT_DEV_DB) FLAT_DEV_DIR=$(FLAT_DEV_DIR) \
	openroad -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_dev_inputs.tcl \
	  2>&1 | tee $(FLAT_DEV_DIR)/inputs.log

ifeq ($(FLAT_DEV),1)
FLAT_RUN_DIR := $(FLAT_DIR)/dev_$(FLAT_DEV_WIRES)
FLAT_INPUTS  := $(FLAT_DEV_DIR)/ttag_top.v $(if $(filter estimate,$(FLAT_DEV_WIRES)),$(FLAT_DEV_DIR)/ttag_top_estimate.spef)
FLAT_ENV     := FLAT_DEV=1 FLAT_TOP_NETLIST=$(FLAT_DEV_DIR)/ttag_top.v \
                FLAT_TOP_SPEF=$(or $(filter-out $(FLAT_DEV_DIR)/ttag_top.v,$(FLAT_INPUTS)),none)
else
FLAT_RUN_DIR := $(FLAT_DIR)
FLAT_INPUTS  := $(TOP_DIR)/6_final.odb $(TILE_FINAL)
FLAT_ENV     := FLAT_DEV=0
endif

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------

# The corners can run side by side (make -j2)
.PHONY: flat-timing flat-timing-slow flat-timing-fast flat-timing-bad
flat-timing: flat-timing-slow flat-timing-fast

flat-timing-slow flat-timing-fast: flat-timing-%: $(FLAT_INPUTS)
	mkdir -p $(FLAT_RUN_DIR)
	$(FLAT_ENV) FLAT_CORNER=$* FLAT_DIR=$(FLAT_RUN_DIR) FLAT_THREADS=$(FLAT_THREADS) \
	$(FLAT_STA) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_RUN_DIR)/flat_$*.log

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------

# flat_expect_fail: log, name, reason, command
define flat_expect_fail
	mkdir -p $(dir $(1))
	if $(4) > $(1) 2>&1; then cat $(1); echo "$(2) passed a bad input"; exit 1; fi
	tail -1 $(1)
	tail -1 $(1) | grep -q "^FAIL $(2): .*$(3)"
endef

# Tile 3 is left without its parasitics, which the annotation check must
# find before any timing. Then the shift mode holds scan_en again, as it did
# before scan_en was timed there, which leaves no path from it to time.
flat-timing-bad: $(FLAT_INPUTS)
	$(call flat_expect_fail,$(FLAT_BAD_DIR)/flat_slow.log,flat_timing slow,in u_tile3, \
	  $(FLAT_ENV) FLAT_CORNER=slow FLAT_MODES=func FLAT_DIR=$(FLAT_BAD_DIR) \
	  FLAT_SPEF_TILES='u_tile0 u_tile1 u_tile2 u_tile4 u_tile5 u_tile6 u_tile7' \
	  $(FLAT_STA) scripts/flat_timing.tcl)
	$(call flat_expect_fail,$(FLAT_BAD_DIR)/flat_shift_held.log,flat_timing slow,no setup path from scan_en, \
	  $(FLAT_ENV) FLAT_CORNER=slow FLAT_MODES=shift FLAT_DIR=$(FLAT_BAD_DIR)/scan_en_held \
	  FLAT_EXTRA_SDC=tests/cases/flat_bad/scan_en_held.sdc $(FLAT_STA) scripts/flat_timing.tcl)
