.PHONY: handoff

# HAND-OFF VIEWS
# One folder per level under build/handoff, each file from the final layout. The tile's Liberty and SPEF must come
# from the routed tile, so a run with TILE_VIEWS_FROM=place writes no hand-off.
HANDOFF      := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_TILE := $(HANDOFF)/force_tile
HANDOFF_TOP  := $(HANDOFF)/hambo_fpc
HANDOFF_ROLES := slow typical fast
HANDOFF_MODES := func shift

TILE_HANDOFF := $(HANDOFF_TILE)/force_tile.gds $(HANDOFF_TILE)/force_tile.lef \
  $(HANDOFF_TILE)/force_tile.v $(HANDOFF_TILE)/force_tile_physical.v \
  $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_TILE)/force_tile_$(role).lib $(HANDOFF_TILE)/force_tile_$(role).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TILE)/force_tile_$(mode).sdc)
TOP_HANDOFF := $(HANDOFF_TOP)/hambo_fpc.gds $(HANDOFF_TOP)/hambo_fpc.lef \
  $(HANDOFF_TOP)/hambo_fpc.v $(HANDOFF_TOP)/hambo_fpc_physical.v \
  $(foreach role,$(HANDOFF_ROLES),$(HANDOFF_TOP)/hambo_fpc_$(role).lib $(HANDOFF_TOP)/hambo_fpc_$(role).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/hambo_fpc_$(mode).sdc)

ifeq ($(TILE_VIEWS_FROM),place)
handoff:
	@echo "hand-off: the tile's views come from placement (TILE_VIEWS_FROM=place), so there is no hand-off"; false
else
handoff: $(HANDOFF)/MANIFEST.tsv
endif

# RUN RECORD
# Every file written here leaves a line with the run that wrote it, which the manifest takes up.
HANDOFF_COMMIT := $(shell git rev-parse HEAD)
HANDOFF_TREE   := $(shell test -z "$$(git status --porcelain)" && echo clean || echo modified)
HANDOFF_RUN    := make $(or $(MAKECMDGOALS),all)

# $(call handoff_record,FILE)
handoff_record = mkdir -p $(dir $(patsubst $(HANDOFF)/%,$(HANDOFF_WORK)/records/%,$(1))) && \
  printf '%s\t%s\t%s\t%s\n' "$(HANDOFF_COMMIT)" "$(HANDOFF_TREE)" "$(HANDOFF_RUN)" "$$(date -u +%Y-%m-%dT%H:%M:%SZ)" \
  > $(patsubst $(HANDOFF)/%,$(HANDOFF_WORK)/records/%.run,$(1))

# COPIES
# A copy is rewritten only when its content differs, so that the manifest follows content and not dates.
# $(call handoff_copy,SOURCE,DESTINATION)
define handoff_copy
$(2): $(1) FORCE
	@mkdir -p $$(@D)
	@cmp -s $(1) $$@ || { cp $(1) $$@ && $$(call handoff_record,$$@) && echo "hand-off: $$@"; }
endef

$(eval $(call handoff_copy,$(TILE_GDS),$(HANDOFF_TILE)/force_tile.gds))
$(eval $(call handoff_copy,$(TILE_LEF),$(HANDOFF_TILE)/force_tile.lef))
$(foreach role,$(HANDOFF_ROLES),$(eval $(call handoff_copy,$(TILE_ABSTRACT)/force_tile_$(role).lib,$(HANDOFF_TILE)/force_tile_$(role).lib)))
$(eval $(call handoff_copy,$(TOP_GDS),$(HANDOFF_TOP)/hambo_fpc.gds))
$(foreach role,$(HANDOFF_ROLES),$(eval $(call handoff_copy,$(TOP_VIEWS)/hambo_fpc_$(role).spef,$(HANDOFF_TOP)/hambo_fpc_$(role).spef)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_copy,$(TOP_VIEWS)/hambo_fpc_$(mode).sdc,$(HANDOFF_TOP)/hambo_fpc_$(mode).sdc)))

# The tile's SPEF of each corner is written beside its Liberty by the same session.
$(foreach role,$(HANDOFF_ROLES),$(eval $(call handoff_copy,$(TILE_ABSTRACT)/force_tile_$(role).spef,$(HANDOFF_TILE)/force_tile_$(role).spef)))
$(TILE_ABSTRACT)/force_tile_%.spef: $(TILE_ABSTRACT)/force_tile_%.lib
	@test -s $@

# TILE NETLISTS AND CONSTRAINTS
$(HANDOFF_WORK)/force_tile.sha: $(TILE_FINAL)/force_tile.odb FORCE
	@$(STAMP) $@ flow/force_tile/handoff.tcl $(TILE_ROUTE_FLOW) $<

$(HANDOFF_TILE)/force_tile.v $(HANDOFF_TILE)/force_tile_physical.v &: $(HANDOFF_WORK)/force_tile.sha
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_WORK)/logs
	VIEW=netlist HANDOFF_DIR=$(HANDOFF_TILE) $(call pnr,flow/force_tile/handoff.tcl,$(HANDOFF_WORK)/logs/force_tile_netlist.log)
	$(call handoff_record,$(HANDOFF_TILE)/force_tile.v) && $(call handoff_record,$(HANDOFF_TILE)/force_tile_physical.v)

$(HANDOFF_TILE)/force_tile_%.sdc: $(HANDOFF_WORK)/force_tile.sha
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_WORK)/logs
	VIEW=$* HANDOFF_DIR=$(HANDOFF_TILE) $(call pnr,flow/force_tile/handoff.tcl,$(HANDOFF_WORK)/logs/force_tile_$*.log)
	$(call handoff_record,$@)

# TOP ABSTRACT, LIBERTY AND NETLISTS
# The Liberty of each corner is written in a session of its own.
$(HANDOFF_WORK)/hambo_fpc.sha: $(TOP_FINAL)/hambo_fpc.odb FORCE
	@$(STAMP) $@ flow/hambo_fpc/14_handoff.tcl $(TOP_ROUTE_FLOW) $<

$(HANDOFF_TOP)/hambo_fpc.lef: $(HANDOFF_WORK)/hambo_fpc.sha
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/logs
	VIEW=lef HANDOFF_DIR=$(HANDOFF_TOP) $(call pnr,flow/hambo_fpc/14_handoff.tcl,$(HANDOFF_WORK)/logs/hambo_fpc_lef.log)
	$(call handoff_record,$@)

$(HANDOFF_TOP)/hambo_fpc_%.lib: $(HANDOFF_WORK)/hambo_fpc.sha
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/logs
	VIEW=$(TOP_VIEW_$*) HANDOFF_DIR=$(HANDOFF_TOP) HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(call pnr,flow/hambo_fpc/14_handoff.tcl,$(HANDOFF_WORK)/logs/hambo_fpc_$*.log)
	$(call handoff_record,$@)

$(HANDOFF_TOP)/hambo_fpc.v $(HANDOFF_TOP)/hambo_fpc_physical.v &: $(HANDOFF_WORK)/hambo_fpc.sha
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/logs
	VIEW=netlist HANDOFF_DIR=$(HANDOFF_TOP) $(call pnr,flow/hambo_fpc/14_handoff.tcl,$(HANDOFF_WORK)/logs/hambo_fpc_netlist.log)
	$(call handoff_record,$(HANDOFF_TOP)/hambo_fpc.v) && $(call handoff_record,$(HANDOFF_TOP)/hambo_fpc_physical.v)

# NOTES AND MANIFEST
$(HANDOFF)/NOTES.txt: scripts/handoff_manifest.py FORCE
	@mkdir -p $(HANDOFF)
	@python3 scripts/handoff_manifest.py notes $@.tmp
	@cmp -s $@.tmp $@ && rm $@.tmp || { mv $@.tmp $@ && $(call handoff_record,$@); }

$(HANDOFF)/MANIFEST.tsv: $(TILE_HANDOFF) $(TOP_HANDOFF) $(HANDOFF)/NOTES.txt scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py manifest $@ $(HANDOFF) $(HANDOFF_WORK)/records $(TILE_HANDOFF) $(TOP_HANDOFF) \
	  $(HANDOFF)/NOTES.txt
