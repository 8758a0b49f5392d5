# TOP PLACEMENT
# The top reads the tile only through its abstract LEF and its slow Liberty. Every placement stage times with that
# Liberty, so each stage's stamp holds both views: a new tile with the same outline changes no floorplan, and the
# stages after it must still run again.
TOP_PLACE := $(TOP_DIR)/place
TOP_FLOW  := flow/hambo_fpc/config.tcl flow/hambo_fpc/ports.tcl flow/hambo_fpc/clock.tcl $(wildcard flow/common/*.tcl) \
  $(call OUTLINE_SETTINGS,hambo_fpc) $(PNR_HOOKS) constraints/hambo_fpc.sdc
TOP_TILE_VIEWS := $(TILE_LEF) $(TILE_ABSTRACT)/force_tile_slow.lib

.PHONY: floorplan-top grid-drop-top place-top picture-top sources-top check-floorplan

# $(call top_stage,STAGE,INPUTS)
define top_stage
$(TOP_PLACE)/$(1).sha: $(2) FORCE
	@$$(STAMP) $$@ flow/hambo_fpc/$(1).tcl $(TOP_FLOW) $(TOP_TILE_VIEWS) $(2)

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
	cp $(TOP_PLACE)/hambo_fpc_sources.toml signoff/$(TOP_LEVEL)_sources.toml
	cp $(TOP_PLACE)/force_tile_sources.toml signoff/$(TILE_LEVEL)_sources.toml

# FLOORPLAN CHECK
# The pair's placed DEFs against the settings that the pair's flow read, the derivative's through FLOW_OUTLINE.
check-floorplan: $(TOP_PLACE)/7_detail_place.odb $(TILE_PLACE)/7_detail_place.odb
	TOP_DEF=$(TOP_PLACE)/7_detail_place.def TILE_DEF=$(TILE_PLACE)/7_detail_place.def TILE_LEF=$(TILE_LEF) \
	  $(if $(LEVEL_SUFFIX),FLOW_OUTLINE=$(PAIR)) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# TOP CLOCK TREE, ROUTING AND FILL
# From the clock tree on, the stages repair at SS and FF together and read the tile's Liberty of both corners.
TOP_ROUTE := $(TOP_DIR)/route
TOP_FINAL := $(TOP_DIR)/final
TOP_VIEWS := $(TOP_DIR)/views
TOP_GDS   := $(TOP_FINAL)/hambo_fpc.gds
TOP_ROUTE_FLOW := $(TOP_FLOW) $(TILE_LIBS)

.PHONY: cts-top route-top finish-top views-top slack-top

# $(call top_route_stage,STAGE,PREVIOUS_DATABASE)
# The tile's views are prerequisites as well as stamped inputs, or a stage could stamp a stale fast or typical view.
define top_route_stage
$(TOP_ROUTE)/$(1).sha: $(2) $(TILE_LIBS) FORCE
	@$$(STAMP) $$@ flow/hambo_fpc/$(1).tcl $(TOP_ROUTE_FLOW) $(2)

$(TOP_ROUTE)/$(1).odb: $(TOP_ROUTE)/$(1).sha
	mkdir -p $(TOP_ROUTE)
	$$(call pnr,flow/hambo_fpc/$(1).tcl,$(TOP_ROUTE)/$(1).log)
endef

$(eval $(call top_route_stage,8_cts,$(TOP_PLACE)/7_detail_place.odb))
$(eval $(call top_route_stage,9_global_route,$(TOP_ROUTE)/8_cts.odb))
$(eval $(call top_route_stage,10_detail_route,$(TOP_ROUTE)/9_global_route.odb))
$(eval $(call top_route_stage,11_eco,$(TOP_ROUTE)/10_detail_route.odb))

cts-top: $(TOP_ROUTE)/8_cts.odb
route-top: $(TOP_ROUTE)/11_eco.odb

# FINAL LAYOUT AND GDS
# Every tile instance takes its layout from the one hardened tile's GDS. The SRAM has no layout in the kit and
# stays an outline from its LEF.
finish-top: $(TOP_GDS)

$(TOP_FINAL)/finish.sha: $(TOP_ROUTE)/11_eco.odb FORCE
	@$(STAMP) $@ flow/hambo_fpc/12_finish.tcl $(TOP_ROUTE_FLOW) $<

$(TOP_FINAL)/hambo_fpc.odb: $(TOP_FINAL)/finish.sha
	mkdir -p $(TOP_FINAL)
	$(call pnr,flow/hambo_fpc/12_finish.tcl,$(TOP_FINAL)/12_finish.log)

$(TOP_GDS): $(TOP_FINAL)/hambo_fpc.odb $(TILE_GDS) $(TILE_LEF) flow/common/stream_gds.py
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(TOP_FINAL)/hambo_fpc.def -rd gds_file=$@ \
	  -rd macro_lefs="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE_LEF)" -rd macro_gds="$(TILE_GDS)" \
	  -rd outline_cells=fakeram_256x128 > $(TOP_FINAL)/gds.log 2>&1 || { tail -20 $(TOP_FINAL)/gds.log; false; }

# HAND-OFF VIEWS
# Netlist, parasitics at each corner and the constraints of each mode, one session each.
TOP_SPEFS := $(foreach role,slow typical fast,$(TOP_VIEWS)/hambo_fpc_$(role).spef)
TOP_SDCS  := $(TOP_VIEWS)/hambo_fpc_func.sdc $(TOP_VIEWS)/hambo_fpc_shift.sdc

views-top: $(TOP_VIEWS)/hambo_fpc.v $(TOP_SPEFS) $(TOP_SDCS)

$(TOP_VIEWS)/hambo_fpc.v: $(TOP_FINAL)/hambo_fpc.odb
	mkdir -p $(TOP_VIEWS)
	cp $(TOP_FINAL)/hambo_fpc.v $@

$(TOP_VIEWS)/hambo_fpc_%.spef: $(TOP_FINAL)/hambo_fpc.odb flow/hambo_fpc/13_views.tcl
	mkdir -p $(TOP_VIEWS)
	VIEW=$(TOP_VIEW_$*) $(call pnr,flow/hambo_fpc/13_views.tcl,$(TOP_VIEWS)/$*.log)

$(TOP_VIEWS)/hambo_fpc_%.sdc: $(TOP_FINAL)/hambo_fpc.odb flow/hambo_fpc/13_views.tcl constraints/hambo_fpc.sdc
	mkdir -p $(TOP_VIEWS)
	VIEW=$* $(call pnr,flow/hambo_fpc/13_views.tcl,$(TOP_VIEWS)/$*.log)

TOP_VIEW_slow    := SS
TOP_VIEW_typical := TT
TOP_VIEW_fast    := FF

# PICTURES
# Drawn at 1200 pixels and brought down to 640 in 64 colours, under 300 KB for the repository.
TOP_PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(TILE_LEF)

.PHONY: pictures
pictures: doc/images/$(TILE_LEVEL)_routed.png doc/images/$(TOP_LEVEL)_routed.png

doc/images/$(TOP_LEVEL)_placed.png: $(TOP_PLACE)/7_detail_place.png
	mkdir -p doc/images
	convert $< -resize 640x640 -colors 64 $@

doc/images/$(TOP_LEVEL)_routed.png: $(TOP_FINAL)/hambo_fpc.odb flow/common/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_FINAL)/hambo_fpc.def PICTURE_OUT=$(TOP_FINAL)/hambo_fpc.png \
	  PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
	  openroad -exit -no_init -threads $(THREADS) flow/common/picture.tcl > $(TOP_FINAL)/picture.log 2>&1
	convert $(TOP_FINAL)/hambo_fpc.png -resize 640x640 -colors 64 $@
