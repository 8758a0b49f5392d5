.PHONY: handoff check-views check-views-selftest

# HAND-OFF VIEWS
# One folder per level under each pair's hand-off folder, each file from the final layout, and a manifest for each
# pair. The tile's Liberty and SPEF must come from the routed tile, so a run with TILE_VIEWS_FROM=place writes no
# hand-off.
HANDOFF      := build/handoff$(LEVEL_SUFFIX)
HANDOFF_WORK := build/handoff_work$(LEVEL_SUFFIX)
HANDOFF_TILE := $(HANDOFF)/force_tile
HANDOFF_TOP  := $(HANDOFF)/hambo_fpc
HANDOFF_ROLES := slow typical fast
HANDOFF_MODES := func shift

# The tile's views come from its final database, and the top's GDS is merged with the tile's layout.
HANDOFF_TILE_FINAL    := $(TILE_FINAL)
HANDOFF_TILE_GDS      := $(TILE_GDS)
HANDOFF_TILE_LEF      := $(TILE_LEF)
HANDOFF_TILE_ABSTRACT := $(TILE_ABSTRACT)
HANDOFF_TILE_LIBS     := $(TILE_LIBS)
HANDOFF_TOP_GDS       := $(TOP_GDS)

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
# Every file written here leaves a line with the run that wrote it, which the manifest takes up. A derivative's run
# names its pair, because make square-handoff reaches these rules through a make of its own.
HANDOFF_COMMIT := $(shell git rev-parse HEAD)
HANDOFF_TREE   := $(shell test -z "$$(git status --porcelain)" && echo clean || echo modified)
HANDOFF_RUN    := make $(if $(PAIR),PAIR=$(PAIR) )$(or $(MAKECMDGOALS),all)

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

$(eval $(call handoff_copy,$(HANDOFF_TILE_GDS),$(HANDOFF_TILE)/force_tile.gds))
$(eval $(call handoff_copy,$(HANDOFF_TILE_LEF),$(HANDOFF_TILE)/force_tile.lef))
$(foreach role,$(HANDOFF_ROLES),$(eval $(call handoff_copy,$(HANDOFF_TILE_ABSTRACT)/force_tile_$(role).lib,$(HANDOFF_TILE)/force_tile_$(role).lib)))
$(eval $(call handoff_copy,$(HANDOFF_TOP_GDS),$(HANDOFF_TOP)/hambo_fpc.gds))
$(foreach role,$(HANDOFF_ROLES),$(eval $(call handoff_copy,$(TOP_VIEWS)/hambo_fpc_$(role).spef,$(HANDOFF_TOP)/hambo_fpc_$(role).spef)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_copy,$(TOP_VIEWS)/hambo_fpc_$(mode).sdc,$(HANDOFF_TOP)/hambo_fpc_$(mode).sdc)))

# The tile's SPEF of each corner is written beside its Liberty by the same session.
$(foreach role,$(HANDOFF_ROLES),$(eval $(call handoff_copy,$(HANDOFF_TILE_ABSTRACT)/force_tile_$(role).spef,$(HANDOFF_TILE)/force_tile_$(role).spef)))
$(HANDOFF_TILE_ABSTRACT)/force_tile_%.spef: $(HANDOFF_TILE_ABSTRACT)/force_tile_%.lib
	@test -s $@

# TILE NETLISTS AND CONSTRAINTS
$(HANDOFF_WORK)/force_tile.sha: $(HANDOFF_TILE_FINAL)/force_tile.odb FORCE
	@$(STAMP) $@ flow/force_tile/handoff.tcl $(TILE_ROUTE_FLOW) $<

$(HANDOFF_TILE)/force_tile.v $(HANDOFF_TILE)/force_tile_physical.v &: $(HANDOFF_WORK)/force_tile.sha
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_WORK)/logs
	VIEW=netlist FINAL_DIR=$(HANDOFF_TILE_FINAL) HANDOFF_DIR=$(HANDOFF_TILE) $(call pnr,flow/force_tile/handoff.tcl,$(HANDOFF_WORK)/logs/force_tile_netlist.log)
	$(call handoff_record,$(HANDOFF_TILE)/force_tile.v) && $(call handoff_record,$(HANDOFF_TILE)/force_tile_physical.v)

$(HANDOFF_TILE)/force_tile_%.sdc: $(HANDOFF_WORK)/force_tile.sha
	mkdir -p $(HANDOFF_TILE) $(HANDOFF_WORK)/logs
	VIEW=$* FINAL_DIR=$(HANDOFF_TILE_FINAL) HANDOFF_DIR=$(HANDOFF_TILE) $(call pnr,flow/force_tile/handoff.tcl,$(HANDOFF_WORK)/logs/force_tile_$*.log)
	$(call handoff_record,$@)

# TOP ABSTRACT, LIBERTY AND NETLISTS
# The Liberty of each corner is written in a session of its own.
$(HANDOFF_WORK)/hambo_fpc.sha: $(TOP_FINAL)/hambo_fpc.odb $(HANDOFF_TILE_LIBS) FORCE
	@$(STAMP) $@ flow/hambo_fpc/14_handoff.tcl $(TOP_ROUTE_FLOW) $(HANDOFF_TILE_LIBS) $<

$(HANDOFF_TOP)/hambo_fpc.lef: $(HANDOFF_WORK)/hambo_fpc.sha
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/logs
	VIEW=lef HANDOFF_DIR=$(HANDOFF_TOP) $(call pnr,flow/hambo_fpc/14_handoff.tcl,$(HANDOFF_WORK)/logs/hambo_fpc_lef.log)
	$(call handoff_record,$@)

$(HANDOFF_TOP)/hambo_fpc_%.lib: $(HANDOFF_WORK)/hambo_fpc.sha
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/logs
	VIEW=$(TOP_VIEW_$*) TILE_LIB=$(HANDOFF_TILE_ABSTRACT)/force_tile_slow.lib HANDOFF_DIR=$(HANDOFF_TOP) HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(call pnr,flow/hambo_fpc/14_handoff.tcl,$(HANDOFF_WORK)/logs/hambo_fpc_$*.log)
	$(call handoff_record,$@)

$(HANDOFF_TOP)/hambo_fpc.v $(HANDOFF_TOP)/hambo_fpc_physical.v &: $(HANDOFF_WORK)/hambo_fpc.sha
	mkdir -p $(HANDOFF_TOP) $(HANDOFF_WORK)/logs
	VIEW=netlist TILE_LIB=$(HANDOFF_TILE_ABSTRACT)/force_tile_slow.lib HANDOFF_DIR=$(HANDOFF_TOP) $(call pnr,flow/hambo_fpc/14_handoff.tcl,$(HANDOFF_WORK)/logs/hambo_fpc_netlist.log)
	$(call handoff_record,$(HANDOFF_TOP)/hambo_fpc.v) && $(call handoff_record,$(HANDOFF_TOP)/hambo_fpc_physical.v)

# NOTES AND MANIFEST
# The released pair's notes are fixed text. A derivative's name the pair and take its outlines from the final DEFs.
NOTES_LAYOUTS := $(if $(PAIR),$(TOP_FINAL)/hambo_fpc.odb $(HANDOFF_TILE_FINAL)/force_tile.odb)
NOTES_PAIR    := $(if $(PAIR),--pair $(PAIR) --top-def $(TOP_FINAL)/hambo_fpc.def --tile-def $(HANDOFF_TILE_FINAL)/force_tile.def)

$(HANDOFF)/NOTES.txt: scripts/handoff_manifest.py $(NOTES_LAYOUTS) FORCE
	@mkdir -p $(HANDOFF)
	@python3 scripts/handoff_manifest.py notes $@.tmp $(NOTES_PAIR)
	@cmp -s $@.tmp $@ && rm $@.tmp || { mv $@.tmp $@ && $(call handoff_record,$@); }

$(HANDOFF)/MANIFEST.tsv: $(TILE_HANDOFF) $(TOP_HANDOFF) $(HANDOFF)/NOTES.txt scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py manifest $@ $(HANDOFF) $(HANDOFF_WORK)/records $(TILE_HANDOFF) $(TOP_HANDOFF) \
	  $(HANDOFF)/NOTES.txt

# VIEW CHECK
# The LEF of each level against its DEF, the netlists against the LEF, and the top's SS Liberty against the routed
# top's own timing at its ports. The layout and the model are each timed in a session of their own.
CHECK_VIEWS_DIR := $(HANDOFF_WORK)/check

# $(call check_views,VIEWS_DIR,WORK_DIR)
check_views = mkdir -p $(2) && \
  python3 scripts/model_wrapper.py $(1)/hambo_fpc/hambo_fpc.v hambo_fpc hambo_fpc_model $(2)/wrapper.v && \
  { CHECK_SOURCE=layout CHECK_FIGURES=$(2)/layout.txt CHECK_DATABASE=$(TOP_FINAL)/hambo_fpc.odb \
      CHECK_SPEF=$(1)/hambo_fpc/hambo_fpc_slow.spef CHECK_INPUTS="$(TOP_FINAL)/hambo_fpc.odb $(1)/hambo_fpc/hambo_fpc_slow.spef" \
      $(call pnr_check,scripts/port_timing.tcl,$(2)/layout.log) || { tail -5 $(2)/layout.log; echo "FAIL port timing of the layout"; false; }; } && \
  { CHECK_SOURCE=model CHECK_FIGURES=$(2)/model.txt CHECK_LIBERTY=$(1)/hambo_fpc/hambo_fpc_slow.lib \
      CHECK_WRAPPER=$(2)/wrapper.v CHECK_WRAPPER_TOP=hambo_fpc_model CHECK_INPUTS="$(1)/hambo_fpc/hambo_fpc_slow.lib $(2)/wrapper.v" \
      $(call pnr_check,scripts/port_timing.tcl,$(2)/model.log) || { tail -5 $(2)/model.log; echo "FAIL port timing of the model"; false; }; } && \
  python3 scripts/check_views.py --views $(1) --tile-def $(HANDOFF_TILE_FINAL)/force_tile.def --top-def $(TOP_FINAL)/hambo_fpc.def \
    --layout-figures $(2)/layout.txt --model-figures $(2)/model.txt 2>&1 | tee $(2)/check.log

ifneq ($(TILE_VIEWS_FROM),place)
check-views: $(HANDOFF)/MANIFEST.tsv
	@$(call check_views,$(HANDOFF),$(CHECK_VIEWS_DIR))
endif

# SELF-TEST
# The check must fail on a copy of the views with one fault: the tile's LEF with a pin renamed, and the top's SS
# Liberty with the tables of res_valid scaled by 1.1. The self-test passes only if each copy fails for its fault.
SELFTEST_DIR := $(HANDOFF_WORK)/selftest

# $(call selftest_copy,CASE)
selftest_copy = rm -rf $(SELFTEST_DIR)/$(1) && mkdir -p $(SELFTEST_DIR)/$(1)/views && \
  for level in force_tile hambo_fpc; do \
    mkdir -p $(SELFTEST_DIR)/$(1)/views/$$level && \
    for file in $$level.lef $$level.v $${level}_physical.v $${level}_slow.lib $${level}_slow.spef; do \
      ln -s $(abspath $(HANDOFF))/$$level/$$file $(SELFTEST_DIR)/$(1)/views/$$level/$$file || exit 1; \
    done; \
  done

# $(call selftest_case,CASE,ALTER_ARGUMENTS,FILE,EXPECTED_LINE)
selftest_case = $(call selftest_copy,$(1)) && rm $(SELFTEST_DIR)/$(1)/views/$(3) && \
  python3 scripts/alter_view.py $(word 1,$(2)) $(HANDOFF)/$(3) $(SELFTEST_DIR)/$(1)/views/$(3) $(wordlist 2,3,$(2)) && \
  if ( $(call check_views,$(SELFTEST_DIR)/$(1)/views,$(SELFTEST_DIR)/$(1)) ) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
    echo "FAIL self-test $(1): the check passed on the altered copy"; false; \
  elif grep -qF '$(4)' $(SELFTEST_DIR)/$(1).log; then \
    grep -E '^(FAIL|check views)' $(SELFTEST_DIR)/$(1).log; echo "self-test $(1): the check failed as it must"; \
  else \
    tail -5 $(SELFTEST_DIR)/$(1).log; echo "FAIL self-test $(1): the check failed, but not on the fault"; false; \
  fi

check-views-selftest: $(HANDOFF)/MANIFEST.tsv
	@$(call selftest_case,lef,rename-pin src_x[0],force_tile/force_tile.lef,FAIL force_tile LEF pin src_x[0]_renamed is not in the DEF)
	@$(call selftest_case,liberty,scale-pin res_valid 1.1,hambo_fpc/hambo_fpc_slow.lib,FAIL top model: setup slack at res_valid)
	@echo "check-views-selftest PASS"
