# ===========================================================================
# units.mk : cells, flops and SLVT per unit of both levels
# ===========================================================================

UNITS_DIR     ?= build/checks/units
UNIT_CELLS    := openroad -no_init -no_splash -exit -python scripts/unit_cells.py
TILE_UNITS_DB ?= build/ttag_tile/6_final.odb
TOP_UNITS_DB  ?= build/ttag_top/6_final.odb
RVT_LEF       := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef

.PHONY: check-units check-units-bad

# ---------------------------------------------------------------------------
# Unit tables
# ---------------------------------------------------------------------------

check-units: $(TILE_FINAL) $(TOP_DIR)/6_final.odb
	$(UNIT_CELLS) $(TILE_UNITS_DB) --level tile
	$(UNIT_CELLS) $(TOP_UNITS_DB) --level top

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------

# units_expect_fail: log, reason, command
define units_expect_fail
	mkdir -p $(dir $(1))
	if $(3) > $(1) 2>&1; then cat $(1); echo "unit_cells passed a bad input"; exit 1; fi
	tail -1 $(1)
	tail -1 $(1) | grep -q "^FAIL unit_cells .*$(2)"
endef

# One inverter of the tile becomes the kit's R flavour, which the project
# does not use, so the script cannot classify it
check-units-bad: $(TILE_FINAL)
	mkdir -p $(UNITS_DIR)
	printf '%s\n' \
	  'read_db $(TILE_UNITS_DB)' \
	  'read_lef -library $(RVT_LEF)' \
	  'set rvt [[ord::get_db] findMaster INVx1_ASAP7_75t_R]' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[[$$inst getMaster] getName] eq "INVx1_ASAP7_75t_L"} {' \
	  '    $$inst swapMaster $$rvt' \
	  '    puts "[$$inst getName] is now INVx1_ASAP7_75t_R"' \
	  '    break' \
	  '  }' \
	  '}' \
	  'write_db $(UNITS_DIR)/ttag_tile_rvt.odb' > $(UNITS_DIR)/swap_rvt.tcl
	rm -f $(UNITS_DIR)/ttag_tile_rvt.odb $(UNITS_DIR)/missing.odb
	openroad -no_init -no_splash -exit $(UNITS_DIR)/swap_rvt.tcl
	$(call units_expect_fail,$(UNITS_DIR)/missing.log,cannot read the database, \
	  $(UNIT_CELLS) $(UNITS_DIR)/missing.odb --level tile)
	$(call units_expect_fail,$(UNITS_DIR)/rvt.log,master INVx1_ASAP7_75t_R has flavour R, \
	  $(UNIT_CELLS) $(UNITS_DIR)/ttag_tile_rvt.odb --level tile)
