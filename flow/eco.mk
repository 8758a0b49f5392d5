.PHONY: eco-copy eco-synth eco-tile eco-views eco-top eco-cone eco-picture own-checks-eco coincident-top \
        top-unchanged

# RELEASE 1.2 ECO
# Release 1.1's RTL and scripts stay as they are, so make still builds its layouts. The change of function is a
# patch, applied here to a copy of the RTL, model and cases, and the ECO stage edits a copy of the routed tile.
ECO_PATCH  := eco/coincident_source.patch
ECO_DIR    := build/eco
ECO_SRC    := $(ECO_DIR)/src
ECO_COPIED := rtl model tests designs
ECO_TILE   := $(ECO_DIR)/force_tile

eco-copy: $(ECO_SRC)/copied

$(ECO_DIR)/copy.sha: FORCE
	@$(STAMP) $@ $(ECO_PATCH) scripts/eco_designs.py $(shell find $(ECO_COPIED) -type f ! -path '*__pycache__*' | sort)

$(ECO_SRC)/copied: $(ECO_DIR)/copy.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_designs.py $(ECO_SRC) $(ECO_DIR)/designs
	touch $@

# SYNTHESIS OF THE PATCHED TILE
ECO_TILE_RTL     := $(addprefix $(ECO_SRC)/,$(TILE_RTL))
ECO_TILE_NETLIST := $(ECO_DIR)/synth/force_tile.v

eco-synth: $(ECO_TILE_NETLIST)

$(ECO_DIR)/synth/inputs.sha: $(ECO_SRC)/copied FORCE
	@$(STAMP) $@ $(ECO_TILE_RTL) constraints/force_tile.sdc $(SYNTH_SCRIPTS)

$(ECO_TILE_NETLIST): $(ECO_DIR)/synth/inputs.sha
	$(call synthesize,force_tile,$(ECO_TILE_RTL),constraints/force_tile.sdc,$(ECO_DIR)/synth,,)

# THE CONE
# Tile route 8's netlist against the patched synthesis, and the ECO'd netlist against it again, on random words with
# the registers matched by name. The first gives the registers whose next state changes and the old nets that
# already carry the new one; the second must find none.
ECO_CELL_LIBS = $(shell echo 'source flow/common/platform.tcl; puts [corner_libs SS]' | tclsh)

eco-cone: $(ECO_DIR)/cone.txt

$(ECO_DIR)/cone.txt: $(ECO_TILE_NETLIST) $(ECO_TILE)/force_tile.odb scripts/eco_cone.py
	python3 scripts/eco_cone.py $(TILE_FINAL)/force_tile.v $(ECO_TILE_NETLIST) $(addprefix --lib ,$(ECO_CELL_LIBS)) > $@.tmp
	python3 scripts/eco_cone.py $(ECO_TILE_NETLIST) $(ECO_TILE)/force_tile.v $(addprefix --lib ,$(ECO_CELL_LIBS)) >> $@.tmp
	grep -q '^cone: 0 registers whose next state differs' $@.tmp
	mv $@.tmp $@
	cat $@

# THE ECO'D TILE
# The stage starts from tile route 8's finished database and writes a database of its own.
ECO_TILE_GDS := $(ECO_TILE)/force_tile.gds

eco-tile: $(ECO_TILE_GDS)

$(ECO_TILE)/eco.sha: $(TILE_FINAL)/force_tile.odb FORCE
	@$(STAMP) $@ flow/force_tile/eco_coincident.tcl $(TILE_ROUTE_FLOW) $<

$(ECO_TILE)/force_tile.odb: $(ECO_TILE)/eco.sha
	mkdir -p $(ECO_TILE)
	ECO_DIR=$(ECO_TILE) $(call pnr,flow/force_tile/eco_coincident.tcl,$(ECO_TILE)/eco.log)

$(ECO_TILE_GDS): $(ECO_TILE)/force_tile.odb flow/common/stream_gds.py
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(ECO_TILE)/force_tile.def -rd gds_file=$@ \
	  > $(ECO_TILE)/gds.log 2>&1 || { tail -20 $(ECO_TILE)/gds.log; false; }

# VIEWS OF THE ECO'D TILE
# Liberty at SS, TT and FF, each in a session of its own, and the abstract, which must equal release 1.1's.
ECO_ABSTRACT := $(ECO_TILE)/abstract
ECO_TILE_LEF := $(ECO_ABSTRACT)/force_tile.lef
ECO_TILE_LIBS := $(ECO_ABSTRACT)/force_tile_slow.lib $(ECO_ABSTRACT)/force_tile_typical.lib \
  $(ECO_ABSTRACT)/force_tile_fast.lib

eco-views: $(ECO_TILE_LEF) $(ECO_TILE_LIBS) $(ECO_ABSTRACT)/lef_equal

$(ECO_TILE_LEF): $(ECO_TILE)/force_tile.odb flow/force_tile/views.tcl
	mkdir -p $(ECO_ABSTRACT)
	VIEW=lef FINAL_DIR=$(ECO_TILE) VIEWS_DIR=$(ECO_ABSTRACT) $(call pnr,flow/force_tile/views.tcl,$(ECO_ABSTRACT)/lef.log)

$(ECO_ABSTRACT)/force_tile_%.lib: $(ECO_TILE)/force_tile.odb flow/force_tile/views.tcl
	mkdir -p $(ECO_ABSTRACT)
	VIEW=$(VIEW_$*) FINAL_DIR=$(ECO_TILE) VIEWS_DIR=$(ECO_ABSTRACT) \
	  $(call pnr,flow/force_tile/views.tcl,$(ECO_ABSTRACT)/$*.log)

$(ECO_ABSTRACT)/lef_equal: $(ECO_TILE_LEF) $(TILE_LEF)
	cmp $(ECO_TILE_LEF) $(TILE_LEF)
	echo "$(ECO_TILE_LEF) equals $(TILE_LEF)" > $@

# THE TOP WITH THE ECO'D TILE
# The top's database does not change. Its GDS is merged again with the ECO'd tile's layout.
ECO_TOP     := $(ECO_DIR)/hambo_fpc
ECO_TOP_GDS := $(ECO_TOP)/hambo_fpc.gds

eco-top: $(ECO_TOP_GDS) eco-views

$(ECO_TOP_GDS): $(TOP_FINAL)/hambo_fpc.odb $(ECO_TILE_GDS) $(ECO_ABSTRACT)/lef_equal flow/common/stream_gds.py
	mkdir -p $(ECO_TOP)
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$(TOP_FINAL)/hambo_fpc.def -rd gds_file=$@ \
	  -rd macro_lefs="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(ECO_TILE_LEF)" -rd macro_gds="$(ECO_TILE_GDS)" \
	  -rd outline_cells=fakeram_256x128 > $(ECO_TOP)/gds.log 2>&1 || { tail -20 $(ECO_TOP)/gds.log; false; }

# OWN CHECKS ON THE ECO'D PAIR
# Every own check runs again on the layouts that the ECO configurations signed off, with the ECO'd tile's views,
# the patched RTL and cases, and one more: the new case on both routed netlists.
ECO_OWN_DIR := build/own_checks_eco
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))

own-checks-eco:
	$(MAKE) --no-print-directory own-checks OWN_DIR=$(ECO_OWN_DIR) BENCH_OUT=$(ECO_OWN_DIR)/bench \
	  TILE_FINAL_DIR=build/signoff_force_tile_eco TOP_FINAL_DIR=build/signoff_hambo_fpc_eco \
	  CHECK_TILE_LIB=$(ECO_ABSTRACT)/force_tile_slow.lib CHECK_TILE_LEF=$(ECO_TILE_LEF) \
	  CHECK_TOP_CASES=$(ECO_SRC)/tests/cases/top BENCH_RTL="$(ECO_TOP_RTL)" \
	  OWN_CHECKS="$(OWN_CHECKS) coincident-top top-unchanged"

# The coincident lists of the patched cases on the routed top with eight copies of the ECO'd tile, under SOFTENING
# 1.0, zero, and 1.0 with the sign bit set.
COINCIDENT_CASES := top_coincident top_coincident_zero top_softening_sign

coincident-top: $(CELL_MODELS_DIR)/done
	@mkdir -p $(OWN_DIR)/coincident
	@failed=0; \
	for case in $(COINCIDENT_CASES); do \
	  $(call simulate_netlist,hambo_fpc_tb hambo_fpc_latency_probe,$(CELL_MODELS_DIR)/*.v rtl/hambo_pkg.sv \
	    tb/models/fakeram_256x128.sv $(FINAL_TILE_NETLIST) $(FINAL_TOP_NETLIST) tb/hambo_fpc_tb.sv \
	    tb/latency/pass_latency_monitor.sv tb/latency/hambo_fpc_latency_probe.sv,,\
	    +test=short +cases=$(ECO_SRC)/tests/cases/$$case,$(OWN_DIR)/coincident/$$case.log,1); \
	  echo "--- $$case"; \
	  grep -E '^(pass [0-9]|FIGURE|LATENCY|BENCH|hambo_fpc_tb)' $(OWN_DIR)/coincident/$$case.log; \
	  grep -q '^BENCH PASS' $(OWN_DIR)/coincident/$$case.log && grep -q '^LATENCY PASS' $(OWN_DIR)/coincident/$$case.log \
	    || failed=1; \
	done; \
	test $$failed -eq 0

# PICTURE OF THE CHANGE
# The same window before and after: the flag register, the inverter and the OR gate outlined, the square flag's
# net in red and the OR gate's output in blue.
eco-picture: doc/images/force_tile_eco.png

doc/images/force_tile_eco.png: $(ECO_TILE_GDS) $(TILE_GDS) flow/force_tile/eco_picture.py
	mkdir -p $(ECO_DIR)/picture
	for side in before after; do \
	  folder=$(TILE_FINAL); test $$side = after && folder=$(ECO_TILE); \
	  klayout -zz -r flow/force_tile/eco_picture.py -rd def_file=$$folder/force_tile.def -rd gds_file=$$folder/force_tile.gds \
	    -rd picture=$(ECO_DIR)/picture/$$side.png \
	    -rd instances="$$(sed -n 's/^instances //p' $(ECO_TILE)/reports/eco_change.txt)" \
	    -rd nets="$$(sed -n 's/^nets //p' $(ECO_TILE)/reports/eco_change.txt)" > $(ECO_DIR)/picture/$$side.log 2>&1 || \
	    { tail -5 $(ECO_DIR)/picture/$$side.log; exit 1; }; \
	done
	convert $(ECO_DIR)/picture/before.png $(ECO_DIR)/picture/after.png +append -resize 800x -colors 64 $@

# The top's layout from release 1.2 on is top route 11's, unchanged, so the top's ECO configuration has no frozen
# table (a layout compared with itself could not fail). This check is the record that the top is unchanged: the DEF
# and netlist that the top's ECO configuration signed off must equal those of release 1.1's run, byte for byte. make
# release runs it on the release runs' folders before it builds any view.
TOP_START_DIR ?= build/signoff_hambo_fpc

top-unchanged:
	@failed=0; \
	for file in layout/final.def layout/final.v; do \
	  if cmp -s $(TOP_START_DIR)/$$file $(TOP_FINAL_DIR)/$$file; then \
	    echo "top-unchanged: $(TOP_FINAL_DIR)/$$file equals $(TOP_START_DIR)/$$file"; \
	  else \
	    echo "FAIL top-unchanged: $(TOP_FINAL_DIR)/$$file differs from $(TOP_START_DIR)/$$file"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "top-unchanged PASS" || { echo "top-unchanged FAIL"; false; }
