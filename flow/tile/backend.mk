# ===========================================================================
# backend.mk : tile clock tree, routing, GDS, views and sign-off
# ===========================================================================

# Included by the Makefile, which defines TILE_DIR, TILE_SHARED, OPENROAD
# and the placed database.

TILE_BACKEND  := flow/tile/backend.tcl $(TILE_SHARED)
TILE_FINAL    := $(TILE_DIR)/6_final.odb
TILE_SIGNOFF  := build/so_tile
KLAYOUT_TECH  := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CELL_GDS      := $(foreach flavour,L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
CELL_LEFS     := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                 $(foreach flavour,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# ===========================================================================
# Stages
# ===========================================================================

# stage, script, input
define tile_backend_stage
$(TILE_DIR)/$(1).odb: flow/tile/$(2).tcl $(3) $(TILE_BACKEND)
	mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	$(OPENROAD) flow/tile/$(2).tcl 2>&1 | tee $(TILE_DIR)/logs/$(1).log
endef

$(eval $(call tile_backend_stage,4_cts,cts,$(TILE_DIR)/3_3_placed.odb))
$(eval $(call tile_backend_stage,5_route,route,$(TILE_DIR)/4_cts.odb))
$(eval $(call tile_backend_stage,5_1_eco,eco,$(TILE_DIR)/5_route.odb))
$(eval $(call tile_backend_stage,6_final,finish,$(TILE_DIR)/5_1_eco.odb))

$(TILE_DIR)/6_final.def $(TILE_DIR)/6_final.v $(TILE_DIR)/6_final.spef: $(TILE_FINAL)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

# The technology file finds its LEFs relative to the DEF's folder, so it is
# written for this build folder. Streamed from elsewhere, the GDS would lose
# its vias with only a warning.
$(TILE_DIR)/objects/klayout.lyt: $(KLAYOUT_TECH)
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(CELL_LEFS) --reference-dir $(TILE_DIR)

$(TILE_DIR)/6_final.gds: $(TILE_DIR)/6_final.def $(TILE_DIR)/objects/klayout.lyt $(CELL_GDS)
	klayout -zz -rd design_name=ttag_tile -rd in_def=$< -rd in_files="$(CELL_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TILE_DIR)/objects/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_DIR)/logs/6_gds.log

# ---------------------------------------------------------------------------
# Views for the top
# ---------------------------------------------------------------------------

# One session a corner, from the routed database and its extracted
# parasitics. They replace the placement-stage views of the same names.
TILE_FINAL_VIEWS := $(foreach corner,slow typical fast,$(TILE_DIR)/views/final_$(corner).stamp)

$(TILE_DIR)/views/final_%.stamp: $(TILE_FINAL) flow/common/write_abstract.tcl scripts/abstract_pins.py constraints/ttag_tile.views.sdc
	mkdir -p $(TILE_DIR)/views $(TILE_DIR)/logs
	ABSTRACT_DESIGN=ttag_tile ABSTRACT_CORNER=$* ABSTRACT_DB=$< ABSTRACT_SPEF=$(TILE_DIR)/6_final.spef \
	ABSTRACT_SDC=constraints/ttag_tile.views.sdc ABSTRACT_DIR=$(TILE_DIR)/views ABSTRACT_TOP_LAYER=M6 \
	$(OPENROAD) flow/common/write_abstract.tcl 2>&1 | tee $(TILE_DIR)/logs/6_views_$*.log
	touch $@

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

$(TILE_DIR)/6_final.png: $(TILE_FINAL) flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/tile/image.tcl 2>&1 | tee $(TILE_DIR)/logs/6_image.log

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
	signoff run signoff/ttag_tile.toml -j $(THREADS) $(SIGNOFF_ARGS) --out $(TILE_SIGNOFF) 2>&1 | tee $(TILE_DIR)/logs/signoff.log
