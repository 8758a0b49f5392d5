.PHONY: own-checks flat-timing clock-report clock-budget scan-shift-tile scan-shift-top latency-top check-targets \
        check-sources port-budget hold-cells-tile hold-cells-top coincident-top check-settings

include tb/bench.mk

OWN_DIR := build/own_checks$(LEVEL_SUFFIX)

# FINAL LAYOUTS
# Each level's netlist and parasitics as the pair's whole sign-off run wrote them. A run on other layouts names
# these folders on make's command line.
TILE_FINAL_DIR ?= build/signoff_$(TILE_LEVEL)
TOP_FINAL_DIR  ?= build/signoff_$(TOP_LEVEL)
FINAL_TILE_NETLIST := $(TILE_FINAL_DIR)/layout/final.v
FINAL_TOP_NETLIST  := $(TOP_FINAL_DIR)/layout/final.v

# The tile's views and the top's cases that go with those layouts.
CHECK_TILE_LIB  ?= $(TILE_ABSTRACT)/force_tile_slow.lib
CHECK_TILE_LEF  ?= $(TILE_LEF)
CHECK_TOP_CASES ?= tests/cases/top

# Simulations of the routed netlists run the clock at the functional period of the design's description.
CHECK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("designs/$(TOP_LEVEL).json"))["clocks"][0]["period_ns"])')

# BOUNDS BY PAIR
# Both pairs are held to the same bounds: the hold cell limits below, and SKEW_LIMIT_TILE, SKEW_LIMIT_CLUSTER,
# BOUND_TILE_TREE and BOUND_CLUSTER_MEAN, whose defaults are in the clock scripts. A bound set with the pair's
# suffix (HOLD_LIMIT_TOP_square, SKEW_LIMIT_CLUSTER_square) holds that pair alone.
pair_bound = $(or $($(1)$(LEVEL_SUFFIX)),$($(1)))
CLOCK_BOUNDS := $(strip $(foreach name,SKEW_LIMIT_TILE SKEW_LIMIT_CLUSTER BOUND_TILE_TREE BOUND_CLUSTER_MEAN,\
  $(if $(call pair_bound,$(name)),$(name)=$(call pair_bound,$(name)))))

# Every check runs, whatever the one before it found, and the count closes the log.
OWN_CHECKS := check-sources flat-timing clock-report clock-budget hold-cells-tile hold-cells-top scan-shift-tile \
  scan-shift-top latency-top coincident-top four-state check-targets

own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$check FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FEED POINTS
# Sign-off reads the committed feed points of both levels of the pair, which the top's grid writes under the
# levels' own names. They must be those of the grid that was built.
check-sources: $(TOP_DIR)/place/3_grid.odb
	@failed=0; \
	for name in hambo_fpc force_tile; do \
	  committed=signoff/$${name}$(LEVEL_SUFFIX)_sources.toml; \
	  if cmp -s $(TOP_DIR)/place/$${name}_sources.toml $$committed; then \
	    echo "$$committed is that of the built grid"; \
	  else \
	    echo "FAIL $$committed differs from the built grid's, run make $(if $(PAIR),$(PAIR)-)sources-top"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# FLAT TIMING
# Both netlists linked into one design, every tile copy with the tile's own parasitics, in each mode and corner.
FLAT_MODES   := func shift
FLAT_CORNERS := SS FF

# $(call flat_run,SCRIPT,MODE,CORNER,LOG)
flat_run = $(CLOCK_BOUNDS) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_REPORTS=$(OWN_DIR)/flat \
  FLAT_TOP_NETLIST=$(FINAL_TOP_NETLIST) FLAT_TOP_SPEF=$(TOP_FINAL_DIR)/parasitics/$(3).spef \
  FLAT_TILE_NETLIST=$(FINAL_TILE_NETLIST) FLAT_TILE_SPEF=$(TILE_FINAL_DIR)/parasitics/$(3).spef \
  $(call pnr_check,$(1),$(4))

flat-timing:
	@mkdir -p $(OWN_DIR)/flat
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(OWN_DIR)/flat/timing_$${mode}_$${corner}.log; \
	    $(call flat_run,scripts/flat_timing.tcl,$$mode,$$corner,$$log) || failed=1; \
	    grep -E '^(flat design|flat timing|FAIL|FIGURE)' $$log || { tail -5 $$log; failed=1; }; \
	  done; \
	done; \
	test $$failed -eq 0 && echo "flat-timing PASS" || { echo "flat-timing FAIL"; false; }

# PORT BUDGETS
# The tile's spine ports alone and in the flat cluster, in both modes at SS, TT and FF. The tile's minimum port
# delays are derived from these figures (constraints notes, Tile ports). This is no pass or fail check.
PORT_DIR     := $(OWN_DIR)/ports
PORT_CORNERS := SS TT FF

port-budget:
	@mkdir -p $(PORT_DIR)
	@for mode in $(FLAT_MODES); do \
	  for corner in $(PORT_CORNERS); do \
	    table=$(PORT_DIR)/tile_$${mode}_$${corner}.txt; \
	    PORT_LEVEL=tile PORT_MODE=$$mode PORT_CORNER=$$corner PORT_TABLE=$$table \
	      PORT_TILE_NETLIST=$(FINAL_TILE_NETLIST) PORT_TILE_SPEF=$(TILE_FINAL_DIR)/parasitics/$$corner.spef \
	      $(call pnr_check,scripts/port_budget.tcl,$(PORT_DIR)/tile_$${mode}_$${corner}.log) || exit 1; \
	    PORT_LEVEL=flat PORT_MODE=$$mode PORT_CORNER=$$corner PORT_TABLE=$$table \
	      $(call flat_run,scripts/port_budget.tcl,$$mode,$$corner,$(PORT_DIR)/flat_$${mode}_$${corner}.log) || exit 1; \
	    grep -E '^(port budget tile|flat design| +group|input |output )' \
	      $(PORT_DIR)/tile_$${mode}_$${corner}.log $(PORT_DIR)/flat_$${mode}_$${corner}.log | sed 's/^[^:]*://'; \
	  done; \
	done

# HOLD CELLS
# The routed tile's hold cells by what they pad. Neither level may have more than release 1.4 had.
HOLD_LIMIT_TILE ?= 678
HOLD_LIMIT_TOP  ?= 2385

hold-cells-tile:
	@mkdir -p $(OWN_DIR)
	@HOLD_LIMIT=$(call pair_bound,HOLD_LIMIT_TILE) HOLD_DATABASE=$(TILE_FINAL)/force_tile.odb \
	  $(call pnr_check,scripts/hold_cells.tcl,$(OWN_DIR)/hold_cells_tile.log); status=$$?; \
	  grep -E '^(hold cells|zero-logic|FAIL|  )' $(OWN_DIR)/hold_cells_tile.log; \
	  grep -q '^hold cells [0-9]*, at most' $(OWN_DIR)/hold_cells_tile.log && test $$status -eq 0

# The routed top's hold cells, the same way.
hold-cells-top:
	@mkdir -p $(OWN_DIR)
	@HOLD_LIMIT=$(call pair_bound,HOLD_LIMIT_TOP) HOLD_DATABASE=$(TOP_FINAL)/hambo_fpc.odb \
	  $(call pnr_check,scripts/hold_cells.tcl,$(OWN_DIR)/hold_cells_top.log); status=$$?; \
	  grep -E '^(hold cells|zero-logic|FAIL|  )' $(OWN_DIR)/hold_cells_top.log; \
	  grep -q '^hold cells [0-9]*, at most' $(OWN_DIR)/hold_cells_top.log && test $$status -eq 0

# POWER BY CLASS
# Sign-off's power tables of both levels and of the cluster by class and threshold voltage. The registers' clock
# pin share comes from an own session on exactly the power check's inputs. This is no check of a limit, and it
# fails only where the classes do not meet sign-off's figures.
POWER_CLASSES_DIR ?= $(OWN_DIR)/power_classes

# $(call power_session,LEVEL,FINAL_DIR)
power_session = POWER_FOLDER=$(2) POWER_TABLE=$(POWER_CLASSES_DIR)/$(1)_instances.tsv \
  $(call pnr_check,scripts/power_classes.tcl,$(POWER_CLASSES_DIR)/$(1)_session.log) && \
  grep -q '^power classes: table written' $(POWER_CLASSES_DIR)/$(1)_session.log || \
  { grep -E '^(power classes|Error)' $(POWER_CLASSES_DIR)/$(1)_session.log; false; }

.PHONY: power-classes
power-classes:
	@mkdir -p $(POWER_CLASSES_DIR)
	@$(call power_session,tile,$(TILE_FINAL_DIR))
	@$(call power_session,top,$(TOP_FINAL_DIR))
	@python3 scripts/power_classes.py $(TILE_FINAL_DIR) $(TOP_FINAL_DIR) $(POWER_CLASSES_DIR) $(POWER_CLASSES_DIR)

# CLOCK TREE
# Skew and insertion at SS in the functional mode, and the clock path slew wherever an SDC limits it.
clock-report:
	@mkdir -p $(OWN_DIR)/flat
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(OWN_DIR)/flat/clock_$${mode}_$${corner}.log; \
	    $(call flat_run,scripts/clock_report.tcl,$$mode,$$corner,$$log) || failed=1; \
	    grep -E '^(flat design|clock|FAIL|FIGURE|  )' $$log || { tail -5 $$log; failed=1; }; \
	  done; \
	done; \
	test $$failed -eq 0 && echo "clock-report PASS" || { echo "clock-report FAIL"; false; }

# Insertion of clk level by level, from the port to the top's registers, the SRAMs and the tile's registers, in the
# functional mode at each corner. It fails only on a tree that cannot be walked or timed.
BUDGET_DIR     := $(OWN_DIR)/clock_budget
BUDGET_CORNERS := SS TT FF

clock-budget:
	@mkdir -p $(BUDGET_DIR)
	@failed=0; \
	for corner in $(BUDGET_CORNERS); do \
	  log=$(BUDGET_DIR)/func_$${corner}.log; \
	  $(call flat_run,scripts/clock_budget.tcl,func,$$corner,$$log) || failed=1; \
	  grep -E '^(clock budget|ring_clk|summary|FAIL|FIGURE)' $$log || { tail -5 $$log; failed=1; }; \
	done; \
	test $$failed -eq 0 && echo "clock-budget PASS" || { echo "clock-budget FAIL"; false; }

# CELL MODELS
# The kit ships simulation models of its RVT cells only. The netlists use LVT and SLVT, whose models are the same
# apart from the name, so renamed copies are made at run time.
CELL_MODELS_DIR := $(OWN_DIR)/cells
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
                   $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

$(CELL_MODELS_DIR)/done: $(KIT_CELL_MODELS)
	rm -rf $(CELL_MODELS_DIR) && mkdir -p $(CELL_MODELS_DIR)
	for model in $(KIT_CELL_MODELS); do \
	  for flavour in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(CELL_MODELS_DIR)/$$flavour.$$(basename $$model); \
	  done; \
	done
	touch $@

# SCAN SHIFT
# The chains are walked in each netlist for their length and inversion, and the bench then shifts a pattern
# through every chain and expects it back after exactly that many cycles.
SCAN_DIR := $(OWN_DIR)/scan
SCAN_SIM_FILES := $(CELL_MODELS_DIR)/*.v rtl/hambo_pkg.sv tb/scan/scan_chain_checker.sv

# $(call scan_walk,LEVEL,NETLIST,NAME)
scan_walk = SCAN_LEVEL=$(1) SCAN_NETLIST=$(2) SCAN_CHAIN_FILE=$(SCAN_DIR)/$(3)_chains.txt \
  SCAN_TILE_LIB=$(CHECK_TILE_LIB) SCAN_TILE_CHAIN_FILE=$(SCAN_DIR)/tile_chains.txt \
  $(call pnr_check,scripts/scan_chains.tcl,$(SCAN_DIR)/$(3)_chains.log) || \
  { grep -E '^(FAIL|scan)' $(SCAN_DIR)/$(3)_chains.log; tail -3 $(SCAN_DIR)/$(3)_chains.log; false; }

scan-shift-tile: $(CELL_MODELS_DIR)/done
	@mkdir -p $(SCAN_DIR)
	@$(call scan_walk,tile,$(FINAL_TILE_NETLIST),tile)
	@$(call simulate_netlist,force_tile_scan_tb,$(SCAN_SIM_FILES) $(FINAL_TILE_NETLIST) tb/scan/force_tile_scan_tb.sv,,\
	  +chains=$(SCAN_DIR)/tile_chains.txt,$(SCAN_DIR)/tile_shift.log)
	@grep -E '^(scan chain|FIGURE|SCAN)' $(SCAN_DIR)/tile_shift.log
	@grep -q '^SCAN PASS' $(SCAN_DIR)/tile_shift.log

scan-shift-top: $(CELL_MODELS_DIR)/done
	@mkdir -p $(SCAN_DIR)
	@$(call scan_walk,tile,$(FINAL_TILE_NETLIST),tile)
	@$(call scan_walk,top,$(FINAL_TOP_NETLIST),top)
	@$(call simulate_netlist,hambo_fpc_scan_tb,$(SCAN_SIM_FILES) tb/models/fakeram_256x128.sv $(FINAL_TILE_NETLIST) \
	  $(FINAL_TOP_NETLIST) tb/scan/hambo_fpc_scan_tb.sv,,+chains=$(SCAN_DIR)/top_chains.txt,$(SCAN_DIR)/top_shift.log)
	@grep -E '^(scan chain|FIGURE|SCAN)' $(SCAN_DIR)/top_shift.log
	@grep -q '^SCAN PASS' $(SCAN_DIR)/top_shift.log

# PASS LATENCY
# The cluster testbench's workload run on both routed netlists, with a monitor on the source SRAMs' pins. Flops
# start from random values, as on power-up, because the kit's cell models would carry an unknown start through
# the clock gates and the reset logic of the netlist.
LATENCY_DIR := $(OWN_DIR)/latency

latency-top: $(CELL_MODELS_DIR)/done
	@mkdir -p $(LATENCY_DIR)
	@$(call simulate_netlist,hambo_fpc_tb hambo_fpc_latency_probe,$(CELL_MODELS_DIR)/*.v rtl/hambo_pkg.sv \
	  tb/models/fakeram_256x128.sv $(FINAL_TILE_NETLIST) $(FINAL_TOP_NETLIST) tb/hambo_fpc_tb.sv \
	  tb/latency/pass_latency_monitor.sv tb/latency/hambo_fpc_latency_probe.sv,,+test=workload +cases=$(CHECK_TOP_CASES) +period_ns=$(CHECK_PERIOD_NS),\
	  $(LATENCY_DIR)/workload.log,1)
	@grep -E '^(pass [0-9]|FIGURE|LATENCY|BENCH|hambo_fpc_tb)' $(LATENCY_DIR)/workload.log
	@grep -q '^BENCH PASS' $(LATENCY_DIR)/workload.log && grep -q '^LATENCY PASS' $(LATENCY_DIR)/workload.log

# COINCIDENT SOURCES
# The coincident lists on both routed netlists, under SOFTENING 1.0, zero, and 1.0 with the sign bit set.
COINCIDENT_CASES := top_coincident top_coincident_zero top_softening_sign

coincident-top: $(CELL_MODELS_DIR)/done
	@mkdir -p $(OWN_DIR)/coincident
	@failed=0; \
	for case in $(COINCIDENT_CASES); do \
	  $(call simulate_netlist,hambo_fpc_tb hambo_fpc_latency_probe,$(CELL_MODELS_DIR)/*.v rtl/hambo_pkg.sv \
	    tb/models/fakeram_256x128.sv $(FINAL_TILE_NETLIST) $(FINAL_TOP_NETLIST) tb/hambo_fpc_tb.sv \
	    tb/latency/pass_latency_monitor.sv tb/latency/hambo_fpc_latency_probe.sv,,\
	    +test=short +cases=tests/cases/$$case +period_ns=$(CHECK_PERIOD_NS),$(OWN_DIR)/coincident/$$case.log,1); \
	  echo "--- $$case"; \
	  grep -E '^(pass [0-9]|FIGURE|LATENCY|BENCH|hambo_fpc_tb)' $(OWN_DIR)/coincident/$$case.log; \
	  grep -q '^BENCH PASS' $(OWN_DIR)/coincident/$$case.log && grep -q '^LATENCY PASS' $(OWN_DIR)/coincident/$$case.log \
	    || failed=1; \
	done; \
	test $$failed -eq 0

# SPECIFICATION TARGETS
# Targets that neither sign-off nor the floorplan check measures: the SLVT share, clock gates on scan_en, the top's
# outline and the arrangement of tiles and SRAMs. The derivative's outline is held to its own settings, which
# FLOW_OUTLINE brings in.
TARGETS_DIR := $(OWN_DIR)/targets

# $(call targets_run,LEVEL,FINAL_DIR)
targets_run = TARGETS_LEVEL=$(1) TARGETS_NETLIST=$(2)/layout/final.v TARGETS_DEF=$(2)/layout/final.def \
  TARGETS_TILE_LEF=$(CHECK_TILE_LEF) $(call pnr_check,scripts/check_targets.tcl,$(TARGETS_DIR)/$(1).log)

check-targets:
	@mkdir -p $(TARGETS_DIR)
	@failed=0; \
	$(call targets_run,tile,$(TILE_FINAL_DIR)) || failed=1; \
	$(call targets_run,top,$(TOP_FINAL_DIR)) || failed=1; \
	for level in tile top; do \
	  grep -E '^(FAIL|FIGURE|check targets|  |[a-zA-Z].* ok$$)' $(TARGETS_DIR)/$$level.log | grep -v '^\[' \
	    || { tail -5 $(TARGETS_DIR)/$$level.log; failed=1; }; \
	done; \
	test $$failed -eq 0 && echo "check-targets PASS" || { echo "check-targets FAIL"; false; }

# SLVT TRACE
# Every SLVT cell of the routed tile, traced through the stage databases to the stage that made it SLVT, with the
# setup path through it at SS and the slack with its LVT twin, and the cells that could return to LVT at each
# kept margin. A run on another release names its stage and sign-off folders on make's command line. This is no
# pass or fail check.
.PHONY: slvt-trace

SLVT_TILE_DIR    ?= $(TILE_DIR)
SLVT_SIGNOFF_DIR ?= $(TILE_FINAL_DIR)
SLVT_DIR         ?= $(OWN_DIR)/slvt
SLVT_MARGINS     ?= 0 10 20 30 40
SLVT_STAGES := synth:synth/force_tile.v 4_scan_swap:place/4_scan_swap.odb 5_global_place:place/5_global_place.odb \
  6_scan_stitch:place/6_scan_stitch.odb 7_detail_place:place/7_detail_place.odb 8_cts:route/8_cts.odb \
  9_global_route:route/9_global_route.odb 10_detail_route:route/10_detail_route.odb 11_eco:route/11_eco.odb \
  final:final/force_tile.odb

slvt-trace:
	@mkdir -p $(SLVT_DIR)/masters
	@for pair in $(SLVT_STAGES); do \
	  stage=$${pair%%:*}; \
	  SLVT_LAYOUT=$(SLVT_TILE_DIR)/$${pair#*:} SLVT_MASTERS=$(SLVT_DIR)/masters/$$stage.tsv \
	    $(call pnr_check,scripts/slvt_masters.tcl,$(SLVT_DIR)/masters/$$stage.log) || \
	    { grep '^slvt masters' $(SLVT_DIR)/masters/$$stage.log || tail -3 $(SLVT_DIR)/masters/$$stage.log; exit 1; }; \
	  grep '^slvt masters' $(SLVT_DIR)/masters/$$stage.log; \
	done
	@SLVT_LAYOUT=$(SLVT_SIGNOFF_DIR)/layout/final.def SLVT_SPEF=$(SLVT_SIGNOFF_DIR)/parasitics/SS.spef \
	  SLVT_SDC=constraints/force_tile.sdc SLVT_OUT=$(SLVT_DIR) SLVT_MARGINS="$(SLVT_MARGINS)" \
	  $(call pnr_check,scripts/slvt_trace.tcl,$(SLVT_DIR)/trace.log) || \
	  { grep -E '^(FAIL|slvt trace)' $(SLVT_DIR)/trace.log || tail -3 $(SLVT_DIR)/trace.log; exit 1; }
	@grep '^slvt trace' $(SLVT_DIR)/trace.log
	@python3 scripts/slvt_summary.py --trace $(SLVT_DIR) --masters $(SLVT_DIR)/masters \
	  --stages $(foreach pair,$(SLVT_STAGES),$(firstword $(subst :, ,$(pair)))) \
	  --title "SLVT trace of $(SLVT_SIGNOFF_DIR)/layout/final.def at SS, stages from $(SLVT_TILE_DIR)" \
	  --cells $(SLVT_DIR)/traced.tsv \
	  > $(SLVT_DIR)/summary.txt
	@cat $(SLVT_DIR)/summary.txt

# SETTINGS
# The die, the tile channels and the tile's pin edge that the pair's settings give, computed as the floorplan
# scripts compute them, so that a derivative's settings are checked without its layout. The tile's size comes from
# the released pair's synthesized netlist, which the derivative shares, because both are synthesized from the same
# RTL in the same way.
SETTINGS_TILE_NETLIST ?= build/force_tile/synth/force_tile.v

check-settings:
	@mkdir -p $(OWN_DIR)
	@SETTINGS_NETLIST=$(SETTINGS_TILE_NETLIST) $(call pnr_check,scripts/check_settings.tcl,$(OWN_DIR)/settings.log); \
	  status=$$?; \
	  grep -E '^(settings|FAIL|check_settings|Error|[a-zA-Z].* (ok|FAIL)$$)' $(OWN_DIR)/settings.log || tail -5 $(OWN_DIR)/settings.log; \
	  grep -q '^check_settings: 0 failures' $(OWN_DIR)/settings.log && test $$status -eq 0
