# ===========================================================================
# checks.mk : reset, scan and Vt checks of the project
# ===========================================================================

CHECKS_DIR      := build/checks
CHECK_THREADS   ?= 4
OPENROAD_PYTHON := openroad -no_init -no_splash -exit -python

# Every check reads the routed database after the ECO, or its netlist
TILE_FINAL_V    ?= build/ttag_tile/6_final.v
TILE_VT_DB      ?= build/ttag_tile/6_final.odb
TOP_VT_DB       ?= build/ttag_top/6_final.odb

# A comma splits the arguments of expect_fail, so clock lists are variables
TILE_SCAN_CLOCKS := clk,ring_clk

# The top's scan netlist is flat, with the tiles' cells inside it
TOP_SCAN_TOP_V   ?= build/ttag_top/6_final.v
TOP_SCAN_TILE_V  ?= build/ttag_tile/6_final.v
TOP_SCAN_NETLIST ?= build/ttag_top/ttag_top_flat.v
TOP_SCAN_BUILD   ?= $(CHECKS_DIR)/scan_top
# Chains 0 and 1 are the top's own, then two per tile in tile order
TOP_SCAN_CLOCKS  := clk,ring_clk,clk,ring_clk,clk,ring_clk,clk,ring_clk,clk,ring_clk,clk,ring_clk,clk,ring_clk,clk,ring_clk,clk,ring_clk
TOP_SCAN_SHIFT   := python3 scripts/scan_shift.py --top ttag_top --clocks $(TOP_SCAN_CLOCKS) --parallel --cone \
                    --simulator verilator --model tb/fakeram_256x128.sv --threads $(CHECK_THREADS)

.PHONY: check-xprop check-scan-tile check-scan-top check-vt
.PHONY: check-xprop-bad check-scan-bad check-scan-top-bad check-vt-bad checks checks-bad

checks: check-xprop check-scan-tile check-vt
checks-bad: check-xprop-bad check-scan-bad check-vt-bad

# ---------------------------------------------------------------------------
# Four-state reset simulation
# ---------------------------------------------------------------------------

check-xprop: $(TILE_FINAL)
	python3 scripts/reset_xcheck.py --netlist $(TILE_FINAL_V) --build $(CHECKS_DIR)/xcheck

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

check-scan-tile: $(TILE_FINAL)
	python3 scripts/scan_shift.py --netlist $(TILE_FINAL_V) --top ttag_tile --clocks $(TILE_SCAN_CLOCKS) \
	  --threads $(CHECK_THREADS) --build $(CHECKS_DIR)/scan_tile

$(TOP_SCAN_NETLIST): $(TOP_DIR)/6_final.odb $(TILE_FINAL) scripts/flatten_netlist.py
	python3 scripts/flatten_netlist.py $(TOP_SCAN_TOP_V) $(TOP_SCAN_TILE_V) --top ttag_top --output $@

check-scan-top: $(TOP_SCAN_NETLIST)
	$(TOP_SCAN_SHIFT) --netlist $< --build $(TOP_SCAN_BUILD)

# ---------------------------------------------------------------------------
# SLVT share and utilization, per partition
# ---------------------------------------------------------------------------

check-vt: $(TILE_FINAL) $(TOP_DIR)/6_final.odb
	$(OPENROAD_PYTHON) scripts/vt_share.py $(TILE_VT_DB) vt_share
	$(OPENROAD_PYTHON) scripts/vt_share.py $(TOP_VT_DB) vt_share

# ---------------------------------------------------------------------------
# Bad inputs, each of which the check must reject
# ---------------------------------------------------------------------------

# expect_fail: log, name, command
define expect_fail
	mkdir -p $(dir $(1))
	if $(3) > $(1) 2>&1; then cat $(1); echo "$(2) passed a bad input"; exit 1; fi
	tail -1 $(1)
	tail -1 $(1) | grep -q "^FAIL $(2) "
endef

check-xprop-bad:
	$(call expect_fail,$(CHECKS_DIR)/xcheck_bad/check.log,reset_xcheck, \
	  python3 scripts/reset_xcheck.py --patch tests/cases/xcheck_bad/readout_no_valid_reset.patch --build $(CHECKS_DIR)/xcheck_bad)

$(CHECKS_DIR)/scan_bad/%.v: tests/cases/scan_bad/%.txt tests/cases/scan_bad/break_chain.py $(TILE_FINAL)
	python3 tests/cases/scan_bad/break_chain.py $< $(TILE_FINAL_V) ttag_tile $@

check-scan-bad: $(CHECKS_DIR)/scan_bad/swap_link.v $(CHECKS_DIR)/scan_bad/hold_enable.v
	$(call expect_fail,$(CHECKS_DIR)/scan_bad/swap_link.log,scan_shift, \
	  python3 scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan_bad/swap_link.v --top ttag_tile --clocks $(TILE_SCAN_CLOCKS) \
	  --threads $(CHECK_THREADS) --build $(CHECKS_DIR)/scan_bad/swap_link)
	tail -1 $(CHECKS_DIR)/scan_bad/swap_link.log | grep -q "scan flops on no chain"
	$(call expect_fail,$(CHECKS_DIR)/scan_bad/hold_enable.log,scan_shift, \
	  python3 scripts/scan_shift.py --netlist $(CHECKS_DIR)/scan_bad/hold_enable.v --top ttag_tile --clocks $(TILE_SCAN_CLOCKS) \
	  --threads $(CHECK_THREADS) --build $(CHECKS_DIR)/scan_bad/hold_enable)
	tail -1 $(CHECKS_DIR)/scan_bad/hold_enable.log | grep -q "chain 1 shifts wrongly"

$(CHECKS_DIR)/scan_top_bad/%.v: tests/cases/scan_bad/%.txt tests/cases/scan_bad/break_chain.py $(TOP_SCAN_NETLIST)
	python3 tests/cases/scan_bad/break_chain.py $< $(TOP_SCAN_NETLIST) ttag_top $@

check-scan-top-bad: $(CHECKS_DIR)/scan_top_bad/top_swap_link.v $(CHECKS_DIR)/scan_top_bad/top_hold_enable.v
	$(call expect_fail,$(CHECKS_DIR)/scan_top_bad/top_swap_link.log,scan_shift, \
	  $(TOP_SCAN_SHIFT) --netlist $(CHECKS_DIR)/scan_top_bad/top_swap_link.v --build $(CHECKS_DIR)/scan_top_bad/top_swap_link)
	tail -1 $(CHECKS_DIR)/scan_top_bad/top_swap_link.log | grep -q "scan flops on no chain"
	$(call expect_fail,$(CHECKS_DIR)/scan_top_bad/top_hold_enable.log,scan_shift, \
	  $(TOP_SCAN_SHIFT) --netlist $(CHECKS_DIR)/scan_top_bad/top_hold_enable.v --build $(CHECKS_DIR)/scan_top_bad/top_hold_enable)
	tail -1 $(CHECKS_DIR)/scan_top_bad/top_hold_enable.log | grep -q "chain 8 shifts wrongly"

$(CHECKS_DIR)/vt_bad/ttag_tile_slvt.odb: $(TILE_FINAL) tests/cases/vt_bad/swap_to_slvt.py
	mkdir -p $(@D)
	$(OPENROAD_PYTHON) tests/cases/vt_bad/swap_to_slvt.py $(TILE_VT_DB) $@

check-vt-bad: $(CHECKS_DIR)/vt_bad/ttag_tile_slvt.odb
	$(call expect_fail,$(CHECKS_DIR)/vt_bad/check.log,vt_share, \
	  $(OPENROAD_PYTHON) scripts/vt_share.py $< vt_share)
