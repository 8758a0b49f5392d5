ifndef SIM
include tools/tools.mk
endif
THREADS ?= 4

.PHONY: bench-targets bench-v4 bench-v8 four-state

BENCH_OUT    := build/bench
BENCH_MODELS := tb/models/ICGx2_ASAP7_75t_L.sv tb/models/fakeram_256x128.sv
BENCH_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/hambo_fpc.json"))["files"]))')

# The simulator's command line comes from tools/, so a missing macro must stop the run instead of passing it.
bench_needs_simulator = @test -n '$(value simulate)' || { echo "tools/tools.mk defines no simulate macro"; false; }

# TOP AT OTHER GROUP SIZES
# The sign-off bench keeps the top's default V, so V = 4 and V = 8 run here, with and without stalls.
bench-targets: bench-v4 bench-v8

# $(call bench_group_size,V,NAME,EXTRA_PLUSARGS)
bench_group_size = $(call simulate,hambo_fpc_tb,$(BENCH_RTL) $(BENCH_MODELS) tb/hambo_fpc_tb.sv,BENCH_TARGETS=$(1),\
  +test=stalls +cases=tests/cases/top_v$(1) $(3),$(BENCH_OUT)/v$(1)_$(2).log) && \
  tail -n 1 $(BENCH_OUT)/v$(1)_$(2).log | grep -qx "BENCH PASS"

bench-v4 bench-v8:
	$(bench_needs_simulator)
	mkdir -p $(BENCH_OUT)
	$(call bench_group_size,$(@:bench-v%=%),stalls,)
	$(call bench_group_size,$(@:bench-v%=%),steady,+stall_percent=0)

# FOUR-STATE RUN
four-state:
	$(bench_needs_simulator)
	mkdir -p $(BENCH_OUT)
	$(call simulate,hambo_fpc_four_state_tb,$(BENCH_RTL) $(BENCH_MODELS) tb/four_state/hambo_fpc_four_state_tb.sv,,,$(BENCH_OUT)/four_state.log)
	grep -q "^FOUR STATE PASS" $(BENCH_OUT)/four_state.log
