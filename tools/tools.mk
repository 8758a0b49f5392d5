# TOOLS
SYNTH := gatesyn
PNR   := laypnr
EQUIV := eqcheck
SIM   := poppy

# Words that go into every stage's stamp, so that a new tool version redoes the stages.
TOOL_VERSIONS := $(shell $(SYNTH) --version 2>&1 | head -1; $(PNR) -version 2>&1 | head -1; $(EQUIV) --version 2>&1 | head -1)

# SYNTHESIS
# $(call synthesize,TOP,FILES,SDC,OUT_DIR,BLACK_BOXES,EXTRA_LIBERTY)
synthesize = mkdir -p $(4) && rm -rf $(4)/stages && \
  SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_BLACKBOX="$(5)" SYNTH_EXTRA_LIBS="$(6)" \
  THREADS=$(THREADS) $(SYNTH) tools/synth.tcl > $(4)/synth.log 2>&1 || { tail -40 $(4)/synth.log; false; }

# PLACE AND ROUTE
# The flow's scripts find the tool's own options through these hooks.
export PNR_HOOKS := tools/pnr_hooks.tcl

# $(call pnr,SCRIPT,LOG); the flow's settings and paths reach the script through the environment.
pnr = $(PNR) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -40 $(2); false; }

# $(call pnr_check,SCRIPT,LOG); for the project's own checks, which print their verdict themselves.
pnr_check = $(PNR) -exit -no_init -threads $(THREADS) $(1) > $(2) 2>&1

# EQUIVALENCE
# $(call equiv,TOP,RTL_FILES,NETLIST,STAGES_DIR,WORK_DIR,CLOCKS,BLACK_BOXES,REMOVED_OUTPUTS)
equiv = THREADS=$(THREADS) tools/equiv.sh "$(1)" "$(2)" "$(3)" "$(4)" "$(5)" "$(6)" "$(7)" "$(8)"

# SIMULATION
# $(call simulate,TOPS,FILES,DEFINES,PLUSARGS,LOG[,OPTIONS]); the run fails on $$error, a failed assertion or a crash.
simulate = $(SIM) sim $(addprefix --top ,$(1)) --threads 1 $(addprefix -D,$(3)) $(6) $(2) $(4) > $(5) 2>&1 || \
  { tail -40 $(5); false; }

# $(call simulate_netlist,TOPS,FILES,DEFINES,PLUSARGS,LOG[,SEED]); cell models without their timing, and with a
# SEED every flop starts from a random value instead of unknown.
simulate_netlist = $(call simulate,$(1),$(2),$(3),$(4),$(5),-nospecify $(if $(6),-initreg random:$(6)))
