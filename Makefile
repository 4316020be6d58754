# ===========================================================================
# Makefile : synthesis, tile flow, top stages and early checks
# ===========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME   ?= /opt/orfs/flow
# The flow scripts read it from the environment
export FLOW_HOME
THREADS     := 8
# Extra arguments to each signoff run, e.g. SIGNOFF_ARGS=--record
SIGNOFF_ARGS ?=
OPENROAD    := /usr/bin/time -f 'Elapsed %e s, peak %M kB' openroad -exit -no_init -threads $(THREADS)

# ===========================================================================
# Synthesis
# ===========================================================================

SYNTH_DIR    := build/synth
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS         := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/flow/common/config.mk \
                WORK_HOME=$(CURDIR)/$(SYNTH_DIR) NUM_CORES=$(THREADS) \
                DONT_USE_CELLS='$(DONT_USE)'

TILE_RTL     := rtl/ttag_pkg.sv $(wildcard rtl/lib/*.sv rtl/tile/*.sv)
TOP_RTL      := $(TILE_RTL) $(wildcard rtl/top/*.sv)
TILE_NETLIST := $(SYNTH_DIR)/results/asap7/ttag_tile/base/1_2_yosys.v
TOP_NETLIST  := $(SYNTH_DIR)/results/asap7/ttag_top/base/1_2_yosys.v
TOP_SYNTH    := $(SYNTH_DIR)/results/asap7/ttag_top/base/1_synth.v

# ORFS tracks the sources but not its settings, so each run starts clean.
# The netlist is also kept as 1_synth.v, the name the later stages read.
define synthesize
	rm -rf $(addsuffix /asap7/$(1),$(addprefix $(SYNTH_DIR)/,results logs reports objects))
	$(ORFS) DESIGN_NAME=$(1) $(CURDIR)/$(SYNTH_DIR)/results/asap7/$(1)/base/1_2_yosys.v
	cp $(SYNTH_DIR)/results/asap7/$(1)/base/1_2_yosys.v $(SYNTH_DIR)/results/asap7/$(1)/base/1_synth.v
	sed -n '/=== design hierarchy ===/,/cells$$/p' $(SYNTH_DIR)/reports/asap7/$(1)/base/synth_stat.txt
endef

$(TILE_NETLIST): $(TILE_RTL) flow/common/config.mk constraints/ttag_tile.func.sdc
	$(call synthesize,ttag_tile)

# The black box keeps the tile's local parameters on each instance, which
# OpenSTA's Verilog reader refuses, so they are dropped from 1_synth.v
$(TOP_NETLIST): $(TOP_RTL) flow/common/config.mk
	$(call synthesize,ttag_top)
	perl -0pi -e 's/\bttag_tile #\(.*?\n\s*\) (u_tile\d+) /ttag_tile $$1 /gs' $(@D)/1_synth.v
	grep -c '^  ttag_tile u_tile' $(@D)/1_synth.v

$(TOP_SYNTH): $(TOP_NETLIST)

.PHONY: synth-tile synth-top
synth-tile: $(TILE_NETLIST)
synth-top: $(TOP_NETLIST)

# ===========================================================================
# Tile
# ===========================================================================

TILE_DIR    := build/ttag_tile
TILE_SHARED := flow/common/settings.tcl flow/tile/settings.tcl \
               $(filter-out %.views.sdc,$(wildcard constraints/ttag_tile.*.sdc))

# stage, script, input
define tile_stage
$(TILE_DIR)/$(1).odb: flow/tile/$(2).tcl $(3) $(TILE_SHARED)
	mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	$(OPENROAD) flow/tile/$(2).tcl 2>&1 | tee $(TILE_DIR)/logs/$(1).log
endef

$(TILE_DIR)/1_synth.v: $(TILE_NETLIST)
	mkdir -p $(TILE_DIR)
	cp $< $@

$(eval $(call tile_stage,2_1_floorplan,floorplan,$(TILE_DIR)/1_synth.v))
$(eval $(call tile_stage,2_2_scan,scan,$(TILE_DIR)/2_1_floorplan.odb flow/common/scan_swap.tcl flow/common/scan_stitch.tcl))
$(eval $(call tile_stage,2_3_pins,pins,$(TILE_DIR)/2_2_scan.odb))
$(eval $(call tile_stage,2_4_power,power,$(TILE_DIR)/2_3_pins.odb))
$(eval $(call tile_stage,3_1_global,global_place,$(TILE_DIR)/2_4_power.odb flow/common/scan_stitch.tcl))
$(eval $(call tile_stage,3_2_repair,repair,$(TILE_DIR)/3_1_global.odb))
$(eval $(call tile_stage,3_3_placed,detail_place,$(TILE_DIR)/3_2_repair.odb))

# ---------------------------------------------------------------------------
# Abstract views for the top
# ---------------------------------------------------------------------------

TILE_VIEWS  := $(TILE_DIR)/views
TILE_LIBS   := $(foreach corner,slow typical fast,$(TILE_VIEWS)/ttag_tile_$(corner).lib)

$(TILE_VIEWS)/ttag_tile_%.lib: $(TILE_DIR)/3_3_placed.odb flow/common/write_abstract.tcl scripts/abstract_pins.py constraints/ttag_tile.views.sdc
	mkdir -p $(TILE_DIR)/logs
	ABSTRACT_DESIGN=ttag_tile ABSTRACT_CORNER=$* ABSTRACT_DB=$< \
	ABSTRACT_SDC=constraints/ttag_tile.views.sdc ABSTRACT_DIR=$(TILE_VIEWS) ABSTRACT_TOP_LAYER=M6 \
	$(OPENROAD) flow/common/write_abstract.tcl 2>&1 | tee $(TILE_DIR)/logs/4_views_$*.log

$(TILE_VIEWS)/ttag_tile.lef: $(TILE_VIEWS)/ttag_tile_slow.lib

.PHONY: tile tile-global tile-views
tile-global: $(TILE_DIR)/3_1_global.odb
tile: $(TILE_DIR)/3_3_placed.odb tile-views
tile-views: $(TILE_LIBS) $(TILE_VIEWS)/ttag_tile.lef

# ===========================================================================
# Top stages
# ===========================================================================

# make top-STAGE runs flow/top/STAGE.tcl once the top's netlist and the
# tile's views exist.
top-%: flow/top/%.tcl $(TOP_SYNTH) $(TILE_VIEWS)/ttag_tile.lef $(TILE_LIBS)
	mkdir -p build/ttag_top/logs
	$(OPENROAD) $< 2>&1 | tee build/ttag_top/logs/$*.log

# ===========================================================================
# Checks
# ===========================================================================

TILE_EARLY_DB  ?= $(TILE_DIR)/3_1_global.odb
TOP_EARLY_DB   ?= $(TOP_SYNTH)
FLOORPLAN_DB   ?= $(TILE_DIR)/3_3_placed.odb

.PHONY: early early-tile early-top check-floorplan
early: early-tile early-top

early-tile: $(TILE_EARLY_DB)
	signoff run signoff/ttag_tile.toml --early $<

early-top: $(TOP_EARLY_DB)
	signoff run signoff/ttag_top.toml --early $<

check-floorplan: $(FLOORPLAN_DB) $(TILE_DIR)/2_4_power.odb
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --settings flow/tile/settings.tcl --start $(TILE_DIR)/2_4_power.odb --placed $<

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

.PHONY: ci-function ci-flow ci-floorplan-bad
CI_CORES ?= 14

# The tile is tested where it stands, by the top's bench, so its mutants are
# drawn there too
ci-function:
	signoff run signoff/ttag_top.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff/ci_top
	signoff run signoff/ttag_tile.toml --only lock,design,bench -j $(CI_CORES) --out build/signoff/ci_tile

# The tile through global placement, early sign-off of both levels and the
# floorplan targets, which must also reject a bad settings file
ci-flow: tile-global
	$(MAKE) early-tile
	$(MAKE) early-top
	$(MAKE) check-floorplan FLOORPLAN_DB=$(TILE_DIR)/3_1_global.odb
	$(MAKE) ci-floorplan-bad

# The bad settings put the spine edge north, so the check must fail on it
ci-floorplan-bad: $(TILE_DIR)/3_1_global.odb $(TILE_DIR)/2_4_power.odb
	if openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --settings tests/cases/floorplan_bad/settings.tcl --start $(TILE_DIR)/2_4_power.odb \
	  --placed $< > $(TILE_DIR)/reports/check_floorplan_bad.rpt 2>&1; then \
	  echo "check_floorplan passed a bad settings file"; exit 1; fi
	grep -q "FAIL  setting spine_edge" $(TILE_DIR)/reports/check_floorplan_bad.rpt

# ===========================================================================
# Cleaning
# ===========================================================================

.PHONY: clean-tile clean-synth
clean-tile:
	rm -rf $(TILE_DIR)/[123]_* $(TILE_DIR)/logs $(TILE_DIR)/reports $(TILE_VIEWS)

clean-synth:
	rm -rf $(SYNTH_DIR)

# ===========================================================================
# Back end and project checks
# ===========================================================================

include flow/tile/backend.mk
include flow/common/checks.mk
include flow/common/flat.mk
include flow/top/backend.mk

# ===========================================================================
# Whole sign-off
# ===========================================================================

# Both levels from synthesis to GDS, each judged by signoff, then the
# project's own checks on the routed design and the hand-off views. The tile
# is finished first, because the top's stages read its final views and make
# cannot see them as prerequisites.
.PHONY: signoff
signoff:
	$(MAKE) tile-final tile-views-final
	$(MAKE) tile-signoff
	$(MAKE) top-all
	$(MAKE) top-signoff
	$(MAKE) checks check-scan-top flat-timing
	$(MAKE) checks-bad check-scan-top-bad flat-timing-bad top-latency-bad
	$(MAKE) handoff
