# ===========================================================================
# Makefile : synthesis, tile flow, top stages and early checks
# ===========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME   ?= /opt/orfs/flow
# The flow scripts read it from the environment
export FLOW_HOME

# Thread counts are part of each level's layout: the placer, the tree and
# the router give another result at another count. The tile's sign-off run
# goes beside the top's stages, so the two counts fill the machine.
TILE_THREADS   := 8
TOP_THREADS    := 12
SYNTH_THREADS  := 8
# Extra arguments to each signoff run, e.g. SIGNOFF_ARGS=--record
SIGNOFF_ARGS ?=
openroad_at  = /usr/bin/time -f 'Elapsed %e s, peak %M kB' openroad -exit -no_init -threads $(1)

# ===========================================================================
# Stage signatures
# ===========================================================================

# Each stage's signature holds the content of its inputs and its upstream
# stage's signature. A stage is redone when its signature changes, never
# for a file's date, so a new checkout over a kept build folder redoes
# nothing. The signatures are taken as make reads this file.
SIGNATURES := build/signatures

# signature: name, inputs, settings
signature = $(if $(filter ok,$(shell scripts/stage_signature.sh $(SIGNATURES)/$(1).sig '$(3)' $(2))),,$(error signature of $(1): $(shell scripts/stage_signature.sh $(SIGNATURES)/$(1).sig '$(3)' $(2))))
sig       = $(SIGNATURES)/$(1).sig

# ===========================================================================
# Synthesis
# ===========================================================================

SYNTH_DIR    := build/synth
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS         := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/flow/common/config.mk \
                WORK_HOME=$(CURDIR)/$(SYNTH_DIR) NUM_CORES=$(SYNTH_THREADS) \
                DONT_USE_CELLS='$(DONT_USE)'

TILE_RTL     := rtl/ttag_pkg.sv $(wildcard rtl/lib/*.sv rtl/tile/*.sv)
TOP_RTL      := $(TILE_RTL) $(wildcard rtl/top/*.sv)
TILE_NETLIST := $(SYNTH_DIR)/results/asap7/ttag_tile/base/1_2_yosys.v
TOP_NETLIST  := $(SYNTH_DIR)/results/asap7/ttag_top/base/1_2_yosys.v
TOP_SYNTH    := $(SYNTH_DIR)/results/asap7/ttag_top/base/1_synth.v

$(call signature,synth_tile,$(TILE_RTL) flow/common/config.mk constraints/ttag_tile.func.sdc,$(DONT_USE))
$(call signature,synth_top,$(TOP_RTL) flow/common/config.mk constraints/ttag_top.func.sdc,$(DONT_USE))

# ORFS tracks the sources but not its settings, so each run starts clean.
# The netlist is also kept as 1_synth.v, the name the later stages read.
define synthesize
	rm -rf $(addsuffix /asap7/$(1),$(addprefix $(SYNTH_DIR)/,results logs reports objects))
	$(ORFS) DESIGN_NAME=$(1) $(CURDIR)/$(SYNTH_DIR)/results/asap7/$(1)/base/1_2_yosys.v
	cp $(SYNTH_DIR)/results/asap7/$(1)/base/1_2_yosys.v $(SYNTH_DIR)/results/asap7/$(1)/base/1_synth.v
	sed -n '/=== design hierarchy ===/,/cells$$/p' $(SYNTH_DIR)/reports/asap7/$(1)/base/synth_stat.txt
endef

$(TILE_NETLIST): $(call sig,synth_tile)
	$(call synthesize,ttag_tile)

# The black box keeps the tile's local parameters on each instance, which
# OpenSTA's Verilog reader refuses, so they are dropped from 1_synth.v
$(TOP_NETLIST): $(call sig,synth_top)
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

# stage, script, inputs, upstream stage
define tile_stage
$$(call signature,tile_$(1),flow/tile/$(2).tcl $(3) $(TILE_SHARED) $(call sig,tile_$(4)),threads $(TILE_THREADS))
$(TILE_DIR)/$(1).odb: $(call sig,tile_$(1)) $(TILE_DIR)/$(4).$(if $(filter 1_synth,$(4)),v,odb)
	mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	{ echo "Stage $(1) at -threads $(TILE_THREADS)"; \
	  $(call openroad_at,$(TILE_THREADS)) flow/tile/$(2).tcl; } 2>&1 | tee $(TILE_DIR)/logs/$(1).log
endef

$(call signature,tile_1_synth,$(call sig,synth_tile),)
$(TILE_DIR)/1_synth.v: $(call sig,tile_1_synth) $(TILE_NETLIST)
	mkdir -p $(TILE_DIR)
	cp $(TILE_NETLIST) $@

$(eval $(call tile_stage,2_1_floorplan,floorplan,,1_synth))
$(eval $(call tile_stage,2_2_scan,scan,flow/common/scan_swap.tcl flow/common/scan_stitch.tcl,2_1_floorplan))
$(eval $(call tile_stage,2_3_pins,pins,,2_2_scan))
$(eval $(call tile_stage,2_4_power,power,,2_3_pins))
$(eval $(call tile_stage,3_1_global,global_place,flow/common/scan_stitch.tcl,2_4_power))
$(eval $(call tile_stage,3_2_repair,repair,,3_1_global))
$(eval $(call tile_stage,3_3_placed,detail_place,flow/common/mirror.tcl,3_2_repair))

.PHONY: tile-global tile-placed
tile-global: $(TILE_DIR)/3_1_global.odb
tile-placed: $(TILE_DIR)/3_3_placed.odb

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
	rm -rf $(TILE_DIR)

clean-synth:
	rm -rf $(SYNTH_DIR)

# ===========================================================================
# Back end and project checks
# ===========================================================================

include flow/tile/backend.mk
include flow/top/backend.mk
include flow/top/floorplan_check.mk
include flow/common/checks.mk
include flow/common/lef_check.mk
include flow/common/units.mk
include flow/common/flat.mk
include flow/common/handoff_sdc.mk

# ===========================================================================
# Whole sign-off
# ===========================================================================

# Both levels from synthesis to GDS, each judged by signoff, then the
# project's own checks on the routed databases and the hand-off views. The
# tile's sign-off run goes beside the top's back end, and the top's beside
# flat timing and the checks. The reports of an earlier run are removed
# first, so that no check reads them.
SIGNOFF_REPORTS := build/so_tile build/so_top build/checks build/flat_timing build/flat_timing_bad build/handoff \
                   build/handoff_sdc

.PHONY: signoff signoff-levels signoff-checks signoff-bad
signoff:
	rm -rf $(SIGNOFF_REPORTS)
	$(MAKE) tile-final tile-views-final
	$(MAKE) -j2 signoff-levels
	$(MAKE) -j4 signoff-checks
	$(MAKE) -j4 signoff-bad
	$(MAKE) handoff
	$(MAKE) -j4 handoff-checks CHECK_TOP_LEF=$(HANDOFF_DIR)/ttag_top/ttag_top.lef \
	  CHECK_TILE_LEF=$(HANDOFF_DIR)/ttag_tile/ttag_tile.lef
	$(MAKE) database-sums

signoff-levels: tile-signoff top-all

signoff-checks: top-signoff flat-timing-slow flat-timing-fast project-checks

signoff-bad: checks-bad check-scan-top-bad flat-timing-bad top-latency-bad check-floorplan-top-bad check-units-bad

# The hand-off's abstracts and constraints, each check with its bad inputs
.PHONY: handoff-checks
handoff-checks: check-lef check-lef-bad check-handoff-sdc check-handoff-sdc-bad

# SHA-256 of both levels' stage databases and views, so that a rebuild can
# be told apart from the build that made the hand-off
.PHONY: database-sums
database-sums:
	scripts/database_sums.sh build "ttag_databases.txt : stage databases and views of the last make signoff" > runs/ttag_databases.txt.tmp
	mv runs/ttag_databases.txt.tmp runs/ttag_databases.txt

# The project's checks on the routed databases of both levels, one at a
# time beside the top's sign-off run
.PHONY: project-checks
project-checks: top-latency
	$(MAKE) checks
	$(MAKE) check-scan-top
	$(MAKE) check-floorplan FLOORPLAN_DB=$(TILE_FINAL)
	$(MAKE) check-floorplan-top
	$(MAKE) check-units
