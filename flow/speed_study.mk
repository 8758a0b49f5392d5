# SPEED STUDY
# Setup at SS of the ECO'd tile, the top with the ECO'd tile's views, and the flat cluster, with clk created again
# at each period after the SDC is read. The SDC's own period comes first, as the reference. Nothing is optimized
# and no database is written.
SPEED_DIR     := build/speed_study
SPEED_PERIODS := 1000 909 833 800

# Each level is timed on the SPEF that its own flow extracted: the ECO stage's for the tile, the views stage's at
# SS for the top. Another set (sign-off's, say) can be named on make's command line.
SPEED_TILE_SPEF ?= $(ECO_TILE)/force_tile.spef
SPEED_TOP_SPEF  ?= $(TOP_VIEWS)/hambo_fpc_slow.spef

SPEED_DATABASES := $(ECO_TILE)/force_tile.odb $(ECO_ABSTRACT)/force_tile_slow.lib $(TOP_FINAL)/hambo_fpc.odb \
  $(TOP_VIEWS)/hambo_fpc_slow.spef
SPEED_SCRIPTS := scripts/speed_study.tcl scripts/flat_design.tcl scripts/speed_summary.py flow/common/platform.tcl \
  constraints/force_tile.sdc constraints/hambo_fpc.sdc
SPEED_LEVEL_REPORTS := $(SPEED_DIR)/tile/groups.tsv $(SPEED_DIR)/top/groups.tsv $(SPEED_DIR)/flat/groups.tsv

speed-study: eco-tile eco-views $(SPEED_DIR)/summary.txt
	@cat $(SPEED_DIR)/summary.txt

$(SPEED_DIR)/inputs.sha: $(SPEED_DATABASES) FORCE
	@$(STAMP) $@ $(SPEED_SCRIPTS) $(SPEED_DATABASES) $(ECO_TILE)/force_tile.v $(TOP_FINAL)/hambo_fpc.v \
	  $(SPEED_TILE_SPEF) $(SPEED_TOP_SPEF)

# $(call speed_run,LEVEL,SETTINGS)
speed_run = rm -rf $(SPEED_DIR)/$(1) && mkdir -p $(SPEED_DIR) && \
  SPEED_LEVEL=$(1) SPEED_PERIODS="$(SPEED_PERIODS)" SPEED_REPORTS=$(SPEED_DIR)/$(1) $(2) \
  $(call pnr,scripts/speed_study.tcl,$(SPEED_DIR)/$(1).log)

$(SPEED_DIR)/tile/groups.tsv: $(SPEED_DIR)/inputs.sha
	$(call speed_run,tile,SPEED_DATABASE=$(ECO_TILE)/force_tile.odb SPEED_SPEF=$(SPEED_TILE_SPEF))

$(SPEED_DIR)/top/groups.tsv: $(SPEED_DIR)/inputs.sha
	$(call speed_run,top,SPEED_DATABASE=$(TOP_FINAL)/hambo_fpc.odb SPEED_SPEF=$(SPEED_TOP_SPEF) \
	  SPEED_TILE_LIB=$(ECO_ABSTRACT)/force_tile_slow.lib)

# The flat cluster is the largest run, so it waits for both levels and runs alone.
$(SPEED_DIR)/flat/groups.tsv: $(SPEED_DIR)/inputs.sha | $(SPEED_DIR)/tile/groups.tsv $(SPEED_DIR)/top/groups.tsv
	$(call speed_run,flat,FLAT_TOP_NETLIST=$(TOP_FINAL)/hambo_fpc.v FLAT_TOP_SPEF=$(SPEED_TOP_SPEF) \
	  FLAT_TILE_NETLIST=$(ECO_TILE)/force_tile.v FLAT_TILE_SPEF=$(SPEED_TILE_SPEF))

$(SPEED_DIR)/summary.txt: $(SPEED_LEVEL_REPORTS) scripts/speed_summary.py
	python3 scripts/speed_summary.py $(SPEED_DIR) $(SPEED_PERIODS) > $@.tmp
	mv $@.tmp $@

# SYNTHESIS AT THE NEW PERIODS
# Each level's RTL synthesized again with clk at each period, from a copy of its SDC in which only the functional
# period differs. It shows how much of the logic depth is a choice of synthesis rather than of the pipeline. No
# layout follows, and the release's netlists stay as they are.
.PHONY: speed-study-synthesis

SPEED_SYNTH_DIR     := $(SPEED_DIR)/synthesis
SPEED_SYNTH_PERIODS := 909 833 800

speed-study-synthesis: $(foreach period,$(SPEED_SYNTH_PERIODS),$(SPEED_SYNTH_DIR)/force_tile_$(period)/force_tile.v \
  $(SPEED_SYNTH_DIR)/hambo_fpc_$(period)/hambo_fpc.v)
	@for file in $(SPEED_SYNTH_DIR)/*/wns.rpt; do \
	  echo "$$(dirname $$file | xargs basename): $$(tr '\n' ' ' < $$file) $$(tr '\n' ' ' < $$(dirname $$file)/area.rpt)"; \
	done

# The functional period is the only number that changes, and the copy must show it.
speed_sdc = mkdir -p $(@D) && sed 's/"shift" ? 10000.0 : 1000.0}\]/"shift" ? 10000.0 : $*.0}]/' $< > $@ && \
  grep -q ': $*.0}\]' $@

.PRECIOUS: $(SPEED_SYNTH_DIR)/force_tile_%/force_tile.sdc $(SPEED_SYNTH_DIR)/hambo_fpc_%/hambo_fpc.sdc

$(SPEED_SYNTH_DIR)/force_tile_%/force_tile.sdc: constraints/force_tile.sdc
	$(speed_sdc)

$(SPEED_SYNTH_DIR)/hambo_fpc_%/hambo_fpc.sdc: constraints/hambo_fpc.sdc
	$(speed_sdc)

$(SPEED_SYNTH_DIR)/force_tile_%/force_tile.v: $(SPEED_SYNTH_DIR)/force_tile_%/force_tile.sdc $(TILE_RTL) $(SYNTH_SCRIPTS)
	$(call synthesize,force_tile,$(TILE_RTL),$<,$(@D),,)

$(SPEED_SYNTH_DIR)/hambo_fpc_%/hambo_fpc.v: $(SPEED_SYNTH_DIR)/hambo_fpc_%/hambo_fpc.sdc $(TOP_RTL) $(SYNTH_SCRIPTS)
	$(call synthesize,hambo_fpc,$(TOP_RTL),$<,$(@D),force_tile,$(SRAM_LIB))
