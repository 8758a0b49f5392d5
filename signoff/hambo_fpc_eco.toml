include = ["signoff/hambo_fpc.limits.toml", "signoff/hambo_fpc_sources.toml", "signoff/hambo_fpc_checks.toml"]
design = "build/eco/designs/hambo_fpc.json"

[vars]
tile_views = "build/eco/force_tile/abstract"
layout = "build/hambo_fpc/final/hambo_fpc.def"

[files]
synth = "build/hambo_fpc/synth/hambo_fpc.v"
def = "$layout"
gds = "build/eco/hambo_fpc/hambo_fpc.gds"

# The patched copy's runs carry their cases folder in their names.
[power]
workload = "test=workload,cases=top"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# All eight instances take the one ECO'd tile, whose abstract equals release 1.1's.
[[macro]]
name = "force_tile"
lef = "$tile_views/force_tile.lef"
gds = "build/eco/force_tile/force_tile.gds"
lib = { slow = "$tile_views/force_tile_slow.lib", typical = "$tile_views/force_tile_typical.lib", fast = "$tile_views/force_tile_fast.lib" }
report = "build/signoff_force_tile_eco/report.json"

# No [frozen] table: the top's layout is top route 11's, unchanged, and files.def names that same DEF, so a frozen
# check would compare the layout with itself, which could not fail. The own check top-unchanged (flow/eco.mk) is
# the record that the top is unchanged: it holds the DEF and netlist that this configuration signs off to release
# 1.1's run byte for byte, in make signoff (own-checks-eco) and in make release before any view is built.

# Exact pass latency, on the patched copy's cases across group sizes, configuration changes and a compute reset
[[extra_bench]]
top = "hambo_fpc_pass_tb"
files = ["tb/extra/hambo_fpc_pass_tb.sv"]
plusargs = ["+seed=1 +cases=build/eco/src/tests/cases/top", "+seed=2 +stall_percent=0 +cases=build/eco/src/tests/cases/top"]

# The coincident lists under zero SOFTENING. The bench of the patched design holds the specification's twelve runs
# at most, the last two being the coincident case under SOFTENING 1.0 and under 1.0 with the sign bit set, so this
# third configuration runs here, for coverage and mutants, and on the routed pair in the own check coincident-top.
[[extra_bench]]
top = "hambo_fpc_tb"
files = ["tb/hambo_fpc_tb.sv"]
plusargs = ["+test=short +cases=build/eco/src/tests/cases/top_coincident_zero"]

# Configuration fetched after rst_n at ten clk phases against ring_clk, with a SOFTENING write during the fetch
[[extra_bench]]
top = "hambo_fpc_refetch_tb"
files = ["tb/extra/hambo_fpc_refetch_tb.sv"]
plusargs = ["+trials=10"]
