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
