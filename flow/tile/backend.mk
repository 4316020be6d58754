# ===========================================================================
# backend.mk : tile clock tree, routing, GDS, views and sign-off
# ===========================================================================

# Included by the Makefile, which defines TILE_DIR, TILE_SHARED,
# TILE_THREADS, the signatures and the placed database.

TILE_BACKEND  := flow/tile/backend.tcl $(TILE_SHARED)
TILE_FINAL    := $(TILE_DIR)/6_final.odb
TILE_SIGNOFF  := build/so_tile
# Beside the top's stages, which take TOP_THREADS of the cores
TILE_SIGNOFF_JOBS ?= 3
KLAYOUT_TECH  := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CELL_GDS      := $(foreach flavour,L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
CELL_LEFS     := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# ===========================================================================
# Stages
# ===========================================================================

# stage, script, inputs, upstream stage
define tile_backend_stage
$$(call signature,tile_$(1),flow/tile/$(2).tcl $(3) $(TILE_BACKEND) $(call sig,tile_$(4)),threads $(TILE_THREADS))
$(TILE_DIR)/$(1).odb: $(call sig,tile_$(1)) $(TILE_DIR)/$(4).odb
	mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	{ echo "Stage $(1) at -threads $(TILE_THREADS)"; \
	  $(call openroad_at,$(TILE_THREADS)) flow/tile/$(2).tcl; } 2>&1 | tee $(TILE_DIR)/logs/$(1).log
endef

$(eval $(call tile_backend_stage,4_cts,cts,flow/common/mirror.tcl,3_3_placed))
$(eval $(call tile_backend_stage,5_route,route,,4_cts))
$(eval $(call tile_backend_stage,5_1_eco,eco,,5_route))
$(eval $(call tile_backend_stage,6_final,finish,,5_1_eco))

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The technology file finds its LEFs relative to the DEF's folder, so it is
# written for this build folder. Streamed from elsewhere, the GDS would lose
# its vias with only a warning.
$(call signature,tile_gds,$(call sig,tile_6_final),$(KLAYOUT_TECH) $(CELL_LEFS) $(CELL_GDS))

$(TILE_DIR)/6_final.gds: $(call sig,tile_gds) $(TILE_FINAL)
	mkdir -p $(TILE_DIR)/objects
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(KLAYOUT_TECH) --output $(TILE_DIR)/objects/klayout.lyt --lef-files $(CELL_LEFS) --reference-dir $(TILE_DIR)
	klayout -zz -rd design_name=ttag_tile -rd in_def=$(TILE_DIR)/6_final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TILE_DIR)/objects/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_DIR)/logs/6_gds.log

# ---------------------------------------------------------------------------
# Views for the top
# ---------------------------------------------------------------------------

# One session a corner, from the routed database and its extracted
# parasitics. The slow session also writes the LEF.
TILE_VIEWS       := $(TILE_DIR)/views
TILE_FINAL_VIEWS := $(foreach corner,slow typical fast,$(TILE_VIEWS)/final_$(corner).stamp)

$(call signature,tile_views,$(call sig,tile_6_final) flow/common/write_abstract.tcl scripts/abstract_pins.py constraints/ttag_tile.views.sdc,threads $(TILE_THREADS))

$(TILE_VIEWS)/final_%.stamp: $(call sig,tile_views) $(TILE_FINAL)
	mkdir -p $(TILE_VIEWS) $(TILE_DIR)/logs
	{ echo "Views $* at -threads $(TILE_THREADS)"; \
	  ABSTRACT_DESIGN=ttag_tile ABSTRACT_CORNER=$* ABSTRACT_DB=$(TILE_FINAL) ABSTRACT_SPEF=$(TILE_DIR)/6_final.spef \
	  ABSTRACT_SDC=constraints/ttag_tile.views.sdc ABSTRACT_DIR=$(TILE_VIEWS) ABSTRACT_TOP_LAYER=M6 \
	  $(call openroad_at,$(TILE_THREADS)) flow/common/write_abstract.tcl; } 2>&1 | tee $(TILE_DIR)/logs/6_views_$*.log
	touch $@

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

$(TILE_DIR)/6_final.png: $(TILE_FINAL) flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen $(call openroad_at,$(TILE_THREADS)) flow/tile/image.tcl 2>&1 | tee $(TILE_DIR)/logs/6_image.log

# ===========================================================================
# Targets
# ===========================================================================

.PHONY: tile-cts tile-route tile-eco tile-final tile-gds tile-views-final tile-image tile-signoff
tile-cts: $(TILE_DIR)/4_cts.odb
tile-route: $(TILE_DIR)/5_route.odb
tile-eco: $(TILE_DIR)/5_1_eco.odb
tile-final: $(TILE_FINAL) $(TILE_DIR)/6_final.gds
tile-gds: $(TILE_DIR)/6_final.gds
tile-views-final: $(TILE_FINAL_VIEWS)
tile-image: $(TILE_DIR)/6_final.png

tile-signoff: tile-final
	signoff run signoff/ttag_tile.toml -j $(TILE_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(TILE_SIGNOFF) 2>&1 | tee $(TILE_DIR)/logs/signoff.log
