# ===========================================================================
# backend.mk : top stages from synthesis to GDS and sign-off
# ===========================================================================

# Included by the Makefile, which defines TOP_SYNTH, TILE_VIEWS, TILE_LIBS,
# OPENROAD and THREADS

TOP_DIR       := build/ttag_top
TOP_SIGNOFF   := build/so_top
TOP_SETTINGS  := flow/common/settings.tcl flow/top/settings.tcl
TOP_SDC       := $(filter-out %.views.sdc,$(wildcard constraints/ttag_top.*.sdc))
TOP_TILE_GDS  := build/ttag_tile/6_final.gds
TOP_LEFS      := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
                 $(TILE_VIEWS)/ttag_tile.lef
TOP_CELL_GDS  := $(foreach flavour,L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# ===========================================================================
# Stages
# ===========================================================================

# stage, script, inputs. The floorplan and the grid read no constraints.
# The tile's views are no prerequisites, because make would then rebuild
# them from the tile's placement. The tile's own targets write them, and
# the floorplan stops if they are missing. TILE_VIEWS=DIR on make's command
# line points every stage at other views.
define top_stage
$(TOP_DIR)/$(1).odb: flow/top/$(2).tcl $(3) $(TOP_SETTINGS)
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(OPENROAD) -no_splash flow/top/$(2).tcl 2>&1 | tee $(TOP_DIR)/logs/$(2).log
endef

$(eval $(call top_stage,2_1_floorplan,floorplan,$(TOP_SYNTH)))
$(eval $(call top_stage,2_2_power,power,$(TOP_DIR)/2_1_floorplan.odb flow/top/grid.tcl))
$(eval $(call top_stage,3_1_global,global_place,$(TOP_DIR)/2_2_power.odb flow/common/scan_swap.tcl flow/common/scan_stitch.tcl $(TOP_SDC)))
$(eval $(call top_stage,3_2_repair,repair,$(TOP_DIR)/3_1_global.odb $(TOP_SDC)))
$(eval $(call top_stage,3_3_placed,detail_place,$(TOP_DIR)/3_2_repair.odb $(TOP_SDC)))
$(eval $(call top_stage,4_cts,cts,$(TOP_DIR)/3_3_placed.odb $(TOP_SDC) flow/common/scan_stitch.tcl flow/top/centre_tiles.tcl flow/top/latency.tcl flow/top/htree.tcl flow/top/split_branches.tcl flow/top/balance_leaves.tcl))
$(eval $(call top_stage,5_1_groute,global_route,$(TOP_DIR)/4_cts.odb $(TOP_SDC) flow/top/htree.tcl scripts/htree_segments.py scripts/htree_layers.py))
$(eval $(call top_stage,5_2_route,detail_route,$(TOP_DIR)/5_1_groute.odb))
$(eval $(call top_stage,6_final,finish,$(TOP_DIR)/5_3_eco.odb $(TOP_SDC) flow/top/htree.tcl scripts/htree_layers.py))

# The timing ECO swaps flavours on the routed database in two sessions: the
# analysis writes the swap list, and the second applies it to the routed
# database, which the analysis's extraction has altered
$(TOP_DIR)/5_3_eco.odb: flow/top/eco.tcl $(TOP_DIR)/5_2_route.odb $(TOP_SDC) $(TOP_SETTINGS)
	mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/eco
	ECO_STEP=analyse $(OPENROAD) -no_splash flow/top/eco.tcl 2>&1 | tee $(TOP_DIR)/logs/eco_analyse.log
	ECO_STEP=apply $(OPENROAD) -no_splash flow/top/eco.tcl 2>&1 | tee $(TOP_DIR)/logs/eco_apply.log

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The technology file finds its LEFs relative to the DEF's folder, so it is
# written for this build folder. The platform has no layout for the SRAM,
# which stays an empty cell.
$(TOP_DIR)/objects/klayout.lyt: $(KLAYOUT_TECH)
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(abspath $(TOP_LEFS)) --reference-dir $(TOP_DIR)

# The tile's GDS comes from the tile's own targets, and the merge stops if
# it is missing. The database is a prerequisite of its own, since the DEF's
# rule has no recipe and make would not see the DEF change in one call.
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/objects/klayout.lyt $(TOP_CELL_GDS)
	test -f $(TOP_TILE_GDS)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ttag_top -rd in_def=$(TOP_DIR)/6_final.def \
	  -rd in_files="$(TOP_CELL_GDS) $(TOP_TILE_GDS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_DIR)/objects/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_DIR)/logs/6_gds.log

# ---------------------------------------------------------------------------
# Reports on the routed top
# ---------------------------------------------------------------------------

runs/ttag_top_clock_latency.txt: $(TOP_DIR)/6_final.odb scripts/tile_clock_latency.tcl
	$(OPENROAD) -no_splash scripts/tile_clock_latency.tcl 2>&1 | tee $(TOP_DIR)/logs/6_clock_latency.log
	cp $(TOP_DIR)/reports/6_tile_clock_latency.txt $@

# The latency report must fail when the spread or a tile's latency is over
# its limit. Limits of 0 ps are under any routed top's figures: a limit of
# 90 ps, under the fourth run's spread of 96.4 ps, stopped failing once the
# spread came down to 82.8 ps, and make signoff stopped there in the eighth
# run's session. Both runs write over the build folder's report, not the
# copy in runs/.
.PHONY: top-latency-bad
top-latency-bad:
	if SPREAD_LIMIT=0 $(OPENROAD) -no_splash scripts/tile_clock_latency.tcl > $(TOP_DIR)/logs/6_latency_bad.log 2>&1; then \
	  echo "tile_clock_latency passed a spread over its limit"; exit 1; fi
	grep "FLW-0062" $(TOP_DIR)/logs/6_latency_bad.log
	if LATENCY_LIMIT=0 $(OPENROAD) -no_splash scripts/tile_clock_latency.tcl > $(TOP_DIR)/logs/6_latency_bad2.log 2>&1; then \
	  echo "tile_clock_latency passed a latency over its limit"; exit 1; fi
	grep "FLW-0061" $(TOP_DIR)/logs/6_latency_bad2.log

# Picture of the routed top: cell outlines, and the H-tree's routed wires
# where the tree stage built one
runs/ttag_top_route.png: $(TOP_DIR)/6_final.def flow/top/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/top/layout_image.py -rd def=$< \
	  -rd lefs="$(abspath $(TOP_LEFS))" -rd png=$@ -rd width=1200 -rd clock_nets='clkbuf_htree_*' \
	  2>&1 | tee $(TOP_DIR)/logs/6_image.log

# Hold buffers that the top put at each tile's pins
runs/ttag_top_boundary_hold.txt: $(TOP_DIR)/6_final.odb scripts/boundary_hold.py
	openroad -no_init -no_splash -exit -python scripts/boundary_hold.py $< 2>&1 | tee $(TOP_DIR)/logs/6_boundary_hold.log
	{ printf '# %s\n# ttag_top_boundary_hold.txt : written by scripts/boundary_hold.py\n# %s\n\n' \
	    $$(printf '=%.0s' {1..75}) $$(printf '=%.0s' {1..75}); \
	  sed -n '/^Database/,$$p' $(TOP_DIR)/logs/6_boundary_hold.log; } > $@

# ---------------------------------------------------------------------------
# Views of the routed top
# ---------------------------------------------------------------------------

# One session a corner, as for the tile. The extraction has one model, so
# the typical view reads the slow corner's file.
TOP_VIEWS       := $(TOP_DIR)/views
TOP_VIEW_STAMPS := $(foreach corner,slow typical fast,$(TOP_VIEWS)/final_$(corner).stamp)
top_spef         = $(TOP_DIR)/6_final_$(if $(filter fast,$(1)),fast,slow).spef

$(TOP_DIR)/6_final_slow.spef $(TOP_DIR)/6_final_fast.spef: $(TOP_DIR)/6_final.odb

$(TOP_VIEWS)/final_%.stamp: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final_slow.spef flow/common/write_abstract.tcl scripts/abstract_pins.py constraints/ttag_top.views.sdc
	mkdir -p $(TOP_VIEWS) $(TOP_DIR)/logs
	ABSTRACT_DESIGN=ttag_top ABSTRACT_CORNER=$* ABSTRACT_DB=$< ABSTRACT_SPEF=$(call top_spef,$*) \
	ABSTRACT_LIBS="$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/ttag_tile_$*.lib" \
	ABSTRACT_SDC=constraints/ttag_top.views.sdc ABSTRACT_DIR=$(TOP_VIEWS) ABSTRACT_TOP_LAYER=M9 \
	$(OPENROAD) flow/common/write_abstract.tcl 2>&1 | tee $(TOP_DIR)/logs/6_views_$*.log
	touch $@

# ---------------------------------------------------------------------------
# Hand-off
# ---------------------------------------------------------------------------

# Layout, abstract, timing views, netlist, parasitics and constraints of
# both levels, from the routed databases
HANDOFF_DIR := build/handoff

define handoff_copy
	mkdir -p $(HANDOFF_DIR)/$(1)/sdc
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(3)/$(1).lef $(3)/$(1)_slow.lib $(3)/$(1)_typical.lib $(3)/$(1)_fast.lib $(HANDOFF_DIR)/$(1)/
	cp constraints/$(1).*.sdc $(HANDOFF_DIR)/$(1)/sdc/
endef

.PHONY: handoff
handoff: $(TOP_DIR)/6_final.gds $(TOP_VIEW_STAMPS) $(TILE_DIR)/6_final.gds $(TILE_FINAL_VIEWS)
	rm -rf $(HANDOFF_DIR)
	$(call handoff_copy,ttag_tile,$(TILE_DIR),$(TILE_VIEWS))
	cp $(TILE_DIR)/6_final.spef $(HANDOFF_DIR)/ttag_tile/ttag_tile.spef
	$(call handoff_copy,ttag_top,$(TOP_DIR),$(TOP_VIEWS))
	cp $(TOP_DIR)/6_final_slow.spef $(HANDOFF_DIR)/ttag_top/ttag_top_slow.spef
	cp $(TOP_DIR)/6_final_fast.spef $(HANDOFF_DIR)/ttag_top/ttag_top_fast.spef
	cd $(HANDOFF_DIR) && find . -type f | sort | xargs sha256sum > MANIFEST.sha256
	cat $(HANDOFF_DIR)/MANIFEST.sha256

# ===========================================================================
# Targets
# ===========================================================================

.PHONY: top-all top-backend top-gds top-latency top-signoff top-drop top-views top-image
top-backend: $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.gds
top-gds: $(TOP_DIR)/6_final.gds
top-latency: runs/ttag_top_clock_latency.txt runs/ttag_top_boundary_hold.txt
top-views: $(TOP_VIEW_STAMPS)
top-image: runs/ttag_top_route.png

# Synthesis first, then every stage in order
top-all: synth-top top-backend top-latency

top-drop: $(TOP_DIR)/3_3_placed.odb flow/top/drop.tcl flow/top/grid.tcl
	$(OPENROAD) -no_splash flow/top/drop.tcl 2>&1 | tee $(TOP_DIR)/logs/drop.log

top-signoff: top-backend
	signoff run signoff/ttag_top.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(TOP_SIGNOFF) 2>&1 | tee $(TOP_DIR)/logs/signoff.log
