# ===========================================================================
# backend.mk : top stages from synthesis to GDS and sign-off
# ===========================================================================

# Included by the Makefile, which defines TOP_SYNTH, TOP_THREADS and the
# signatures, after the tile's back end

TOP_DIR       := build/ttag_top
TOP_SIGNOFF   := build/so_top
# Beside flat timing and the project's checks
TOP_SIGNOFF_JOBS ?= 8
TOP_SETTINGS  := flow/common/settings.tcl flow/top/settings.tcl
TOP_SDC       := $(filter-out %.views.sdc,$(wildcard constraints/ttag_top.*.sdc))
TOP_LEFS      := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                 $(TILE_VIEWS)/ttag_tile.lef
TOP_CELL_GDS  := $(foreach flavour,L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# ===========================================================================
# Stages
# ===========================================================================

# Stages from the tree on read TOP_CLOCK_HTREE, so it joins their settings
TOP_CLOCK_HTREE    ?= 1
export TOP_CLOCK_HTREE
TOP_STAGE_SETTINGS := threads $(TOP_THREADS) htree $(TOP_CLOCK_HTREE)

# stage, script, inputs, upstream signature, upstream file
define top_stage
$$(call signature,top_$(1),flow/top/$(2).tcl $(3) $(TOP_SETTINGS) $(call sig,$(4)),$(TOP_STAGE_SETTINGS))
$(TOP_DIR)/$(1).odb: $(call sig,top_$(1)) $(5)
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	{ echo "Stage $(1) at -threads $(TOP_THREADS)"; \
	  $(call openroad_at,$(TOP_THREADS)) -no_splash flow/top/$(2).tcl; } 2>&1 | tee $(TOP_DIR)/logs/$(2).log
endef

# The floorplan and the grid read no constraints. Every stage reads the
# tile's final views, through the floorplan's signature.
$(call signature,top_inputs,$(call sig,synth_top) $(call sig,tile_views),)

$(eval $(call top_stage,2_1_floorplan,floorplan,,top_inputs,$(TOP_SYNTH) $(TILE_FINAL_VIEWS)))
$(eval $(call top_stage,2_2_power,power,flow/top/grid.tcl,top_2_1_floorplan,$(TOP_DIR)/2_1_floorplan.odb))
$(eval $(call top_stage,3_1_global,global_place,flow/common/scan_swap.tcl flow/common/scan_stitch.tcl $(TOP_SDC),top_2_2_power,$(TOP_DIR)/2_2_power.odb))
$(eval $(call top_stage,3_2_repair,repair,$(TOP_SDC),top_3_1_global,$(TOP_DIR)/3_1_global.odb))
$(eval $(call top_stage,3_3_placed,detail_place,$(TOP_SDC) flow/common/mirror.tcl,top_3_2_repair,$(TOP_DIR)/3_2_repair.odb))
$(eval $(call top_stage,4_cts,cts,$(TOP_SDC) flow/common/mirror.tcl flow/common/scan_stitch.tcl flow/top/centre_tiles.tcl flow/top/latency.tcl flow/top/htree.tcl flow/top/split_branches.tcl flow/top/balance_leaves.tcl,top_3_3_placed,$(TOP_DIR)/3_3_placed.odb))
$(eval $(call top_stage,5_1_groute,global_route,$(TOP_SDC) flow/top/htree.tcl scripts/htree_segments.py scripts/htree_layers.py,top_4_cts,$(TOP_DIR)/4_cts.odb))
$(eval $(call top_stage,5_2_route,detail_route,,top_5_1_groute,$(TOP_DIR)/5_1_groute.odb))

# The timing ECO swaps flavours on the routed database in two sessions: the
# analysis writes the swap list, and the second applies it to the routed
# database, which the analysis's extraction has altered
$(call signature,top_5_3_eco,flow/top/eco.tcl $(TOP_SDC) $(TOP_SETTINGS) $(call sig,top_5_2_route),$(TOP_STAGE_SETTINGS))

$(TOP_DIR)/5_3_eco.odb: $(call sig,top_5_3_eco) $(TOP_DIR)/5_2_route.odb
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/eco
	{ echo "Stage 5_3_eco analysis at -threads $(TOP_THREADS)"; \
	  ECO_STEP=analyse $(call openroad_at,$(TOP_THREADS)) -no_splash flow/top/eco.tcl; } 2>&1 | tee $(TOP_DIR)/logs/eco_analyse.log
	{ echo "Stage 5_3_eco apply at -threads $(TOP_THREADS)"; \
	  ECO_STEP=apply $(call openroad_at,$(TOP_THREADS)) -no_splash flow/top/eco.tcl; } 2>&1 | tee $(TOP_DIR)/logs/eco_apply.log

$(eval $(call top_stage,6_final,finish,$(TOP_SDC) flow/top/htree.tcl scripts/htree_layers.py,top_5_3_eco,$(TOP_DIR)/5_3_eco.odb))

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The technology file finds its LEFs relative to the DEF's folder, so it is
# written for this build folder. The platform has no layout for the SRAM,
# which stays an empty cell.
$(call signature,top_gds,$(call sig,top_6_final) $(call sig,tile_gds),$(KLAYOUT_TECH) $(TOP_LEFS) $(TOP_CELL_GDS))

$(TOP_DIR)/6_final.gds: $(call sig,top_gds) $(TOP_DIR)/6_final.odb $(TILE_DIR)/6_final.gds
	mkdir -p $(TOP_DIR)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KLAYOUT_TECH) --output $(TOP_DIR)/objects/klayout.lyt --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(TOP_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ttag_top -rd in_def=$(TOP_DIR)/6_final.def \
	  -rd in_files="$(TOP_CELL_GDS) $(TILE_DIR)/6_final.gds" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_DIR)/objects/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_DIR)/logs/6_gds.log

# ---------------------------------------------------------------------------
# Reports on the routed top
# ---------------------------------------------------------------------------

# Each is written in the build folder, then copied to runs/
TOP_REPORT_RUN := $(call openroad_at,$(TOP_THREADS)) -no_splash

.PHONY: top-latency top-latency-bad
top-latency: $(TOP_DIR)/6_final.odb scripts/tile_clock_latency.tcl scripts/boundary_hold.py
	$(TOP_REPORT_RUN) scripts/tile_clock_latency.tcl 2>&1 | tee $(TOP_DIR)/logs/6_clock_latency.log
	cp $(TOP_DIR)/reports/6_tile_clock_latency.txt runs/ttag_top_clock_latency.txt
	openroad -no_init -no_splash -exit -python scripts/boundary_hold.py $(TOP_DIR)/6_final.odb 2>&1 | tee $(TOP_DIR)/logs/6_boundary_hold.log
	{ printf '# %s\n# ttag_top_boundary_hold.txt : written by scripts/boundary_hold.py\n# %s\n\n' \
	    $$(printf '=%.0s' {1..75}) $$(printf '=%.0s' {1..75}); \
	  sed -n '/^Database/,$$p' $(TOP_DIR)/logs/6_boundary_hold.log; } > runs/ttag_top_boundary_hold.txt

# The latency report must fail when the spread or a tile's latency is over
# its limit. Limits of 0 ps are under any routed top's figures. Both runs
# write their reports in a folder of their own.
top-latency-bad: $(TOP_DIR)/6_final.odb scripts/tile_clock_latency.tcl
	mkdir -p $(TOP_DIR)/latency_bad
	if SPREAD_LIMIT=0 LATENCY_REPORT_DIR=$(TOP_DIR)/latency_bad $(TOP_REPORT_RUN) scripts/tile_clock_latency.tcl \
	  > $(TOP_DIR)/logs/6_latency_bad.log 2>&1; then \
	  echo "tile_clock_latency passed a spread over its limit"; exit 1; fi
	grep "FLW-0062" $(TOP_DIR)/logs/6_latency_bad.log
	if LATENCY_LIMIT=0 LATENCY_REPORT_DIR=$(TOP_DIR)/latency_bad $(TOP_REPORT_RUN) scripts/tile_clock_latency.tcl \
	  > $(TOP_DIR)/logs/6_latency_bad2.log 2>&1; then \
	  echo "tile_clock_latency passed a latency over its limit"; exit 1; fi
	grep "FLW-0061" $(TOP_DIR)/logs/6_latency_bad2.log

# Picture of the routed top: cell outlines, and the H-tree's routed wires
# where the tree stage built one
.PHONY: top-image
top-image: $(TOP_DIR)/6_final.odb flow/top/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/top/layout_image.py -rd def=$(TOP_DIR)/6_final.def \
	  -rd lefs="$(abspath $(TOP_LEFS))" -rd png=runs/ttag_top_route.png -rd width=1200 -rd clock_nets='clkbuf_htree_*' \
	  2>&1 | tee $(TOP_DIR)/logs/6_image.log

# ---------------------------------------------------------------------------
# Views of the routed top
# ---------------------------------------------------------------------------

# One session a corner, as for the tile. The extraction has one model, so
# the typical view reads the slow corner's file.
TOP_VIEWS       := $(TOP_DIR)/views
TOP_VIEW_STAMPS := $(foreach corner,slow typical fast,$(TOP_VIEWS)/final_$(corner).stamp)
top_spef         = $(TOP_DIR)/6_final_$(if $(filter fast,$(1)),fast,slow).spef

$(call signature,top_views,$(call sig,top_6_final) $(call sig,tile_views) flow/common/write_abstract.tcl scripts/abstract_pins.py scripts/supply_pins_lef.py constraints/ttag_top.views.sdc,threads $(TOP_THREADS))

$(TOP_VIEWS)/final_%.stamp: $(call sig,top_views) $(TOP_DIR)/6_final.odb $(TILE_FINAL_VIEWS)
	mkdir -p $(TOP_VIEWS) $(TOP_DIR)/logs
	{ echo "Views $* at -threads $(TOP_THREADS)"; \
	  ABSTRACT_DESIGN=ttag_top ABSTRACT_CORNER=$* ABSTRACT_DB=$(TOP_DIR)/6_final.odb ABSTRACT_SPEF=$(call top_spef,$*) \
	  ABSTRACT_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/ttag_tile_$*.lib" \
	  ABSTRACT_SDC=constraints/ttag_top.views.sdc ABSTRACT_DIR=$(TOP_VIEWS) ABSTRACT_TOP_LAYER=M9 \
	  $(call openroad_at,$(TOP_THREADS)) flow/common/write_abstract.tcl; } 2>&1 | tee $(TOP_DIR)/logs/6_views_$*.log
	if [ $* = slow ]; then python3 scripts/supply_pins_lef.py $(TOP_VIEWS)/ttag_top.lef M9; fi
	touch $@

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

# Layout, abstract, timing views, netlist and parasitics of both levels,
# from the routed databases. The constraints are then written from these
# files (flow/common/handoff_sdc.mk), each mode in one file that reads on
# its own.
HANDOFF_DIR := build/handoff

define handoff_copy
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typical.lib $(3)/$(1)_fast.lib $(HANDOFF_DIR)/$(1)/
endef

.PHONY: handoff
handoff: $(TOP_DIR)/6_final.gds $(TOP_VIEW_STAMPS) $(TILE_DIR)/6_final.gds $(TILE_FINAL_VIEWS)
	rm -rf $(HANDOFF_DIR)
	$(call handoff_copy,ttag_tile,$(TILE_DIR),$(TILE_VIEWS))
	cp $(TILE_DIR)/6_final.spef $(HANDOFF_DIR)/ttag_tile/ttag_tile.spef
	$(call handoff_copy,ttag_top,$(TOP_DIR),$(TOP_VIEWS))
	cp $(TOP_DIR)/6_final_slow.spef $(HANDOFF_DIR)/ttag_top/ttag_top_slow.spef
	cp $(TOP_DIR)/6_final_fast.spef $(HANDOFF_DIR)/ttag_top/ttag_top_fast.spef
	$(MAKE) --no-print-directory handoff-sdc HANDOFF_DIR=$(HANDOFF_DIR)
	cd $(HANDOFF_DIR) && find . -type f ! -name 'MANIFEST.sha256*' | sort | xargs sha256sum > MANIFEST.sha256.tmp
	mv $(HANDOFF_DIR)/MANIFEST.sha256.tmp $(HANDOFF_DIR)/MANIFEST.sha256
	{ printf '# %s\n# ttag_handoff_manifest.txt : written by make handoff (SHA-256 of build/handoff)\n# %s\n\n' \
	    $$(printf '=%.0s' {1..75}) $$(printf '=%.0s' {1..75}); \
	  cd $(HANDOFF_DIR) && find . -type f ! -name 'MANIFEST.sha256*' | sort | xargs stat -c '%s %n'; \
	  echo; cat MANIFEST.sha256; } > runs/ttag_handoff_manifest.txt
	cat $(HANDOFF_DIR)/MANIFEST.sha256

# ===========================================================================
# Targets
# ===========================================================================

.PHONY: top-all top-backend top-gds top-signoff top-drop top-views
top-all: top-backend
top-backend: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds
top-gds: $(TOP_DIR)/6_final.gds
top-views: $(TOP_VIEW_STAMPS)

top-drop: $(TOP_DIR)/3_3_placed.odb flow/top/drop.tcl flow/top/grid.tcl
	$(TOP_REPORT_RUN) flow/top/drop.tcl 2>&1 | tee $(TOP_DIR)/logs/drop.log

top-signoff: top-backend
	signoff run signoff/ttag_top.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(TOP_SIGNOFF) 2>&1 | tee $(TOP_DIR)/logs/signoff.log
