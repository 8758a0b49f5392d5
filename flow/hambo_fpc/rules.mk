# TOP PLACEMENT
# The top reads the tile only through its abstract LEF and its slow Liberty.
TOP_PLACE := $(TOP_DIR)/place
TOP_FLOW  := flow/hambo_fpc/config.tcl $(wildcard flow/common/*.tcl) constraints/hambo_fpc.sdc
TOP_TILE_VIEWS := $(TILE_LEF) $(TILE_ABSTRACT)/force_tile_slow.lib

.PHONY: floorplan-top grid-drop-top place-top picture-top sources-top check-floorplan

# $(call top_stage,STAGE,INPUTS)
define top_stage
$(TOP_PLACE)/$(1).sha: $(2) FORCE
	@$$(STAMP) $$@ flow/hambo_fpc/$(1).tcl $(TOP_FLOW) $(2)

$(TOP_PLACE)/$(1).odb: $(TOP_PLACE)/$(1).sha
	mkdir -p $(TOP_PLACE)
	$$(call pnr,flow/hambo_fpc/$(1).tcl,$(TOP_PLACE)/$(1).log)
endef

$(eval $(call top_stage,1_floorplan,$(TOP_NETLIST) $(TOP_TILE_VIEWS)))
$(eval $(call top_stage,2_taps,$(TOP_PLACE)/1_floorplan.odb))
$(eval $(call top_stage,3_grid,$(TOP_PLACE)/2_taps.odb))
$(eval $(call top_stage,4_scan_swap,$(TOP_PLACE)/3_grid.odb))
$(eval $(call top_stage,5_global_place,$(TOP_PLACE)/4_scan_swap.odb))
$(eval $(call top_stage,6_scan_stitch,$(TOP_PLACE)/5_global_place.odb))
$(eval $(call top_stage,7_detail_place,$(TOP_PLACE)/6_scan_stitch.odb))

floorplan-top: $(TOP_PLACE)/3_grid.odb
place-top: $(TOP_PLACE)/7_detail_place.odb
picture-top: $(TOP_PLACE)/7_detail_place.png

$(TOP_PLACE)/%.png: $(TOP_PLACE)/%.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_PLACE)/$*.def PICTURE_OUT=$@ \
	  PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE_LEF)" \
	  openroad -exit -no_init -threads $(THREADS) flow/common/picture.tcl > $(TOP_PLACE)/$*.png.log 2>&1

# GRID-ONLY DROP
grid-drop-top: $(TOP_PLACE)/grid_drop.log

$(TOP_PLACE)/grid_drop.log: $(TOP_PLACE)/3_grid.odb flow/hambo_fpc/grid_drop.tcl
	$(call pnr,flow/hambo_fpc/grid_drop.tcl,$@.tmp) && mv $@.tmp $@
	grep -A10 "IR report" $@

# The feed points of both levels follow the grid. Sign-off reads the committed copies.
sources-top: $(TOP_PLACE)/3_grid.odb
	cp $(TOP_PLACE)/hambo_fpc_sources.toml signoff/hambo_fpc_sources.toml
	cp $(TOP_PLACE)/force_tile_sources.toml signoff/force_tile_sources.toml

# FLOORPLAN CHECK
check-floorplan: $(TOP_PLACE)/7_detail_place.odb $(TILE_PLACE)/7_detail_place.odb
	TOP_DEF=$(TOP_PLACE)/7_detail_place.def TILE_DEF=$(TILE_PLACE)/7_detail_place.def \
	  openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl
