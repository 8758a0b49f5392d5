THREADS ?= 4
export THREADS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE all synth-tile synth-top floorplan-tile place-tile cts-tile route-tile finish-tile views-tile \
        picture-tile slack-tile \
        equiv-tile early-tile early-top bench-tile bench-top model-test ci signoff release record-figures

all: place-tile views-tile picture-tile place-top

include tools/tools.mk

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
STAMP = STAMP_WORDS="$(TOOL_VERSIONS) $(THREADS)" flow/common/stamp

# PAIRS
# The released 2:1 pair builds by default. PAIR=square builds the square derivative from the same RTL and
# scripts, with its settings in flow/square/, into folders and sign-off configurations of its own. Every target has
# a twin for it, square-TARGET.
PAIR ?=
ifeq ($(PAIR),square)
LEVEL_SUFFIX := _square
export FLOW_OUTLINE := square
else ifeq ($(PAIR),)
LEVEL_SUFFIX :=
unexport FLOW_OUTLINE
else
$(error PAIR is either empty or square)
endif
TILE_LEVEL := force_tile$(LEVEL_SUFFIX)
TOP_LEVEL  := hambo_fpc$(LEVEL_SUFFIX)

square-%:
	@$(MAKE) --no-print-directory PAIR=square $*

# SYNTHESIS
TILE_DIR     := build/$(TILE_LEVEL)
TILE_RTL     := $(call design_files,designs/force_tile.json)
TILE_NETLIST := $(TILE_DIR)/synth/force_tile.v

TOP_DIR      := build/$(TOP_LEVEL)
TOP_RTL      := $(call design_files,designs/hambo_fpc.json)
TOP_NETLIST  := $(TOP_DIR)/synth/hambo_fpc.v
SRAM_LIB     := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
export TOP_NETLIST TILE_DIR TOP_DIR

SYNTH_SCRIPTS := tools/synth.tcl flow/common/platform.tcl

synth-tile: $(TILE_NETLIST)
synth-top: $(TOP_NETLIST)

# Synthesis aims at a shorter functional period than the SDC's 833 ps, because its own estimate of the wires, the
# clock tree and the flat cluster's slower slews is what the layout then loses (see the constraints notes, Synthesis
# target). It reads a copy of each SDC in which only the functional period differs, and the copy must show it.
TILE_SYNTH_PS := 800
TOP_SYNTH_PS  := 800

synth_sdc = mkdir -p $(@D) && sed 's/^set clk_func_period 833\.0$$/set clk_func_period $(1).0/' $< > $@.tmp && \
  grep -qx 'set clk_func_period $(1).0' $@.tmp && mv $@.tmp $@

$(TILE_DIR)/synth/force_tile.sdc: constraints/force_tile.sdc
	$(call synth_sdc,$(TILE_SYNTH_PS))

$(TOP_DIR)/synth/hambo_fpc.sdc: constraints/hambo_fpc.sdc
	$(call synth_sdc,$(TOP_SYNTH_PS))

$(TILE_DIR)/synth/inputs.sha: $(TILE_DIR)/synth/force_tile.sdc FORCE
	@$(STAMP) $@ $(TILE_RTL) $< $(SYNTH_SCRIPTS)

$(TILE_NETLIST): $(TILE_DIR)/synth/inputs.sha
	$(call synthesize,force_tile,$(TILE_RTL),$(TILE_DIR)/synth/force_tile.sdc,$(TILE_DIR)/synth,,)

# The top sees force_tile as a hardened block, so the tile is a black box here.
$(TOP_DIR)/synth/inputs.sha: $(TOP_DIR)/synth/hambo_fpc.sdc FORCE
	@$(STAMP) $@ $(TOP_RTL) $< $(SYNTH_SCRIPTS)

$(TOP_NETLIST): $(TOP_DIR)/synth/inputs.sha
	$(call synthesize,hambo_fpc,$(TOP_RTL),$(TOP_DIR)/synth/hambo_fpc.sdc,$(TOP_DIR)/synth,force_tile,$(SRAM_LIB))

# TILE PLACEMENT
# Each stage reads the database of the one before and writes its own, as odb and DEF.
TILE_PLACE := $(TILE_DIR)/place
OUTLINE_SETTINGS = $(if $(LEVEL_SUFFIX),flow/$(PAIR)/floorplan.tcl flow/$(PAIR)/$(1).tcl)
TILE_FLOW  := flow/force_tile/config.tcl $(wildcard flow/common/*.tcl) $(call OUTLINE_SETTINGS,force_tile) $(PNR_HOOKS) \
  constraints/force_tile.sdc
export TILE_NETLIST

# $(call tile_stage,STAGE,PREVIOUS_DATABASE)
define tile_stage
$(TILE_PLACE)/$(1).sha: $(2) FORCE
	@$$(STAMP) $$@ flow/force_tile/$(1).tcl $(TILE_FLOW) $(2)

$(TILE_PLACE)/$(1).odb: $(TILE_PLACE)/$(1).sha
	$$(call pnr,flow/force_tile/$(1).tcl,$(TILE_PLACE)/$(1).log)
endef

$(eval $(call tile_stage,1_floorplan,$(TILE_NETLIST)))
$(eval $(call tile_stage,2_taps,$(TILE_PLACE)/1_floorplan.odb))
$(eval $(call tile_stage,3_grid,$(TILE_PLACE)/2_taps.odb))
$(eval $(call tile_stage,4_scan_swap,$(TILE_PLACE)/3_grid.odb))
$(eval $(call tile_stage,5_global_place,$(TILE_PLACE)/4_scan_swap.odb))
$(eval $(call tile_stage,6_scan_stitch,$(TILE_PLACE)/5_global_place.odb))
$(eval $(call tile_stage,7_detail_place,$(TILE_PLACE)/6_scan_stitch.odb))

floorplan-tile: $(TILE_PLACE)/3_grid.odb
place-tile: $(TILE_PLACE)/7_detail_place.odb

picture-tile: $(TILE_PLACE)/7_detail_place.png

$(TILE_PLACE)/%.png: $(TILE_PLACE)/%.odb flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_PLACE)/$*.def PICTURE_OUT=$@ \
	  openroad -exit -no_init -threads $(THREADS) flow/common/picture.tcl > $(TILE_PLACE)/$*.png.log 2>&1

# TILE CLOCK TREE, ROUTING AND FILL
# These stages repair at SS and FF in both modes together, so they keep their own folder and stage file.
TILE_ROUTE := $(TILE_DIR)/route
TILE_FINAL := $(TILE_DIR)/final
TILE_GDS   := $(TILE_FINAL)/force_tile.gds
TILE_ROUTE_FLOW := $(TILE_FLOW)

# $(call tile_route_stage,STAGE,PREVIOUS_DATABASE)
define tile_route_stage
$(TILE_ROUTE)/$(1).sha: $(2) FORCE
	@$$(STAMP) $$@ flow/force_tile/$(1).tcl $(TILE_ROUTE_FLOW) $(2)

$(TILE_ROUTE)/$(1).odb: $(TILE_ROUTE)/$(1).sha
	$$(call pnr,flow/force_tile/$(1).tcl,$(TILE_ROUTE)/$(1).log)
endef

$(eval $(call tile_route_stage,8_cts,$(TILE_PLACE)/7_detail_place.odb))
$(eval $(call tile_route_stage,9_global_route,$(TILE_ROUTE)/8_cts.odb))
$(eval $(call tile_route_stage,10_detail_route,$(TILE_ROUTE)/9_global_route.odb))
$(eval $(call tile_route_stage,11_eco,$(TILE_ROUTE)/10_detail_route.odb))

cts-tile: $(TILE_ROUTE)/8_cts.odb
route-tile: $(TILE_ROUTE)/11_eco.odb $(TILE_ROUTE)/reports/9_congestion.png

$(TILE_ROUTE)/reports/9_congestion.png: $(TILE_ROUTE)/9_global_route.odb flow/common/congestion_map.py
	python3 flow/common/congestion_map.py $(TILE_ROUTE)/9_global_route.guide $(TILE_ROUTE)/9_global_route.def $@ \
	  $$(sed -n 's/^set route_adjustment *\([0-9.]*\).*/\1/p' flow/force_tile/config.tcl)
finish-tile: $(TILE_GDS)

$(TILE_FINAL)/finish.sha: $(TILE_ROUTE)/11_eco.odb FORCE
	@$(STAMP) $@ flow/force_tile/12_finish.tcl $(TILE_ROUTE_FLOW) $<

$(TILE_FINAL)/force_tile.odb: $(TILE_FINAL)/finish.sha
	$(call pnr,flow/force_tile/12_finish.tcl,$(TILE_FINAL)/12_finish.log)

$(TILE_GDS): $(TILE_FINAL)/force_tile.odb flow/common/stream_gds.py
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(TILE_FINAL)/force_tile.def -rd gds_file=$@ \
	  > $(TILE_FINAL)/gds.log 2>&1 || { tail -20 $(TILE_FINAL)/gds.log; false; }

# The picture in the documents is drawn at 1200 pixels and brought down to 640 in 64 colours, under 300 KB.
doc/images/$(TILE_LEVEL)_routed.png: $(TILE_FINAL)/force_tile.odb flow/common/picture.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TILE_FINAL)/force_tile.def PICTURE_OUT=$(TILE_FINAL)/force_tile.png \
	  openroad -exit -no_init -threads $(THREADS) flow/common/picture.tcl > $(TILE_FINAL)/picture.log 2>&1
	convert $(TILE_FINAL)/force_tile.png -resize 640x640 -colors 64 $@

# TILE VIEWS FOR THE TOP
# Abstract LEF and Liberty at SS, TT and FF from the routed tile, each corner in a session of its own. CI has no
# routing, so it takes the views from the placed tile (TILE_VIEWS_FROM=place).
TILE_ABSTRACT := $(TILE_DIR)/abstract
TILE_LEF := $(TILE_ABSTRACT)/force_tile.lef
TILE_LIBS := $(TILE_ABSTRACT)/force_tile_slow.lib $(TILE_ABSTRACT)/force_tile_typical.lib $(TILE_ABSTRACT)/force_tile_fast.lib
export TILE_LEF

TILE_VIEWS_FROM ?= final
ifeq ($(TILE_VIEWS_FROM),place)
TILE_VIEW_SOURCE := $(TILE_PLACE)/7_detail_place.odb
TILE_VIEW_ENV := VIEWS_FROM=$(TILE_VIEW_SOURCE)
else
TILE_VIEW_SOURCE := $(TILE_GDS)
TILE_VIEW_ENV :=
endif

views-tile: $(TILE_LEF) $(TILE_LIBS)

$(TILE_ABSTRACT)/views.sha: $(TILE_VIEW_SOURCE) FORCE
	@$(STAMP) $@ flow/force_tile/views.tcl $(TILE_FLOW) $<

$(TILE_LEF): $(TILE_ABSTRACT)/views.sha
	mkdir -p $(TILE_ABSTRACT)
	VIEW=lef $(TILE_VIEW_ENV) $(call pnr,flow/force_tile/views.tcl,$(TILE_ABSTRACT)/lef.log)

$(TILE_ABSTRACT)/force_tile_%.lib: $(TILE_ABSTRACT)/views.sha
	mkdir -p $(TILE_ABSTRACT)
	VIEW=$(VIEW_$*) $(TILE_VIEW_ENV) $(call pnr,flow/force_tile/views.tcl,$(TILE_ABSTRACT)/$*.log)

VIEW_slow    := SS
VIEW_typical := TT
VIEW_fast    := FF

# TILE EQUIVALENCE
# The stitched netlist after global placement against the RTL, with scan_en held low.
TILE_EQUIV := $(TILE_DIR)/equiv

equiv-tile: $(TILE_EQUIV)/passed

$(TILE_EQUIV)/inputs.sha: $(TILE_PLACE)/6_scan_stitch.odb FORCE
	@$(STAMP) $@ $(TILE_RTL) $(TILE_PLACE)/6_scan_stitch.v tools/equiv.sh

$(TILE_EQUIV)/passed: $(TILE_EQUIV)/inputs.sha
	rm -f $@
	$(call equiv,force_tile,$(TILE_RTL),$(TILE_PLACE)/6_scan_stitch.v,$(TILE_DIR)/synth/stages,$(TILE_EQUIV),clk,,scan_out)
	touch $@

# TOP LEVEL
include flow/hambo_fpc/rules.mk
include scripts/checks.mk
include flow/handoff.mk
include formal/formal.mk

# SIGN-OFF
# Early runs hold each level's constraints and taps to the limits before routing.
early-tile: $(TILE_PLACE)/7_detail_place.odb
	signoff run signoff/$(TILE_LEVEL).toml --early $(TILE_PLACE)/7_detail_place.def --out build/signoff_early_$(TILE_LEVEL)

early-top: $(TOP_DIR)/place/7_detail_place.odb $(TILE_LEF) $(TILE_LIBS)
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_DIR)/place/7_detail_place.def --out build/signoff_early_$(TOP_LEVEL)

bench-tile:
	signoff run signoff/$(TILE_LEVEL).toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff_bench_$(TILE_LEVEL)

bench-top:
	signoff run signoff/$(TOP_LEVEL).toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff_bench_$(TOP_LEVEL)

# Slack and limits of the routed tile, a few minutes, between layouts.
slack-tile: $(TILE_GDS)
	signoff run signoff/$(TILE_LEVEL).toml --only slack,electrical --out build/signoff_tile_slack$(LEVEL_SUFFIX)

slack-top: $(TOP_GDS)
	signoff run signoff/$(TOP_LEVEL).toml --only slack,electrical --out build/signoff_top_slack$(LEVEL_SUFFIX)

# The whole sign-off builds both pairs through GDS and their views first, the square derivative in a make of its
# own, which a make with -j 2 runs beside the released pair. Only one whole run may go at a time on this machine,
# so each configuration waits for the run lock. The default lives in /tmp, which every machine has; a lock set on
# the command line may name a folder that does not exist yet, and the rules make it.
SIGNOFF_LOCK ?= /tmp/hambo_fpc_signoff.lock

SIGNOFF_JOBS ?= 8

SIGNOFF_CONFIGS := $(TILE_LEVEL) $(TOP_LEVEL)

.PHONY: layouts signoff-pair release-pair

layouts: finish-tile views-tile finish-top views-top

ifeq ($(PAIR),)
signoff: layouts square-layouts
	@failed=0; \
	$(MAKE) --no-print-directory signoff-pair || failed=1; \
	$(MAKE) --no-print-directory PAIR=square signoff-pair || failed=1; \
	test $$failed -eq 0
else
signoff: signoff-pair
endif

# Each configuration runs to its verdict before the next starts, then the pair's own checks, and the make fails if
# any of them fails.
signoff-pair: layouts
	mkdir -p $(dir $(SIGNOFF_LOCK))
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  flock $(SIGNOFF_LOCK) signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --out build/signoff_$$config || failed=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	test $$failed -eq 0

# FIGURES ON RECORD
# Sign-off's record check holds each whole run's main figures to runs/signoff.csv, which this writes from the
# reports of the last runs of both pairs, which may leave out checks that give none of the figures.
RECORD_CONFIGS := force_tile hambo_fpc force_tile_square hambo_fpc_square

record-figures:
	python3 scripts/signoff_figures.py --add-power hambo_fpc=build/signoff_force_tile:8 \
	  --add-power hambo_fpc_square=build/signoff_force_tile_square:8 runs/signoff.csv \
	  $(addprefix build/signoff_,$(RECORD_CONFIGS))

# RELEASE
# After make signoff: every configuration of both pairs under the release bars, where no item may be open, then
# each pair's hand-off views. A configuration that fails its bars is reported at the end, after the views are
# built.
ifeq ($(PAIR),)
release:
	@failed=0; \
	$(MAKE) --no-print-directory release-pair || failed=1; \
	$(MAKE) --no-print-directory PAIR=square release-pair || failed=1; \
	test $$failed -eq 0
else
release: release-pair
endif

release-pair:
	mkdir -p $(dir $(SIGNOFF_LOCK))
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  flock $(SIGNOFF_LOCK) signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) --release --out build/release_$$config || failed=1; \
	done; \
	$(MAKE) --no-print-directory handoff check-views check-views-selftest || failed=1; \
	test $$failed -eq 0

# MODEL
model-test:
	python3 -m pytest -q model

# CONTINUOUS INTEGRATION
# Every step runs, and the count of passes and failures closes the log.
CI_STEPS := model-test bench-tile bench-top place-tile equiv-tile views-tile early-tile place-top early-top check-floorplan \
  square-check-settings

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step TILE_VIEWS_FROM=place; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
