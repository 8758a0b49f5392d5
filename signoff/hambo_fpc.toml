include = ["signoff/hambo_fpc.limits.toml", "signoff/hambo_fpc_sources.toml", "signoff/hambo_fpc_checks.toml"]
design = "designs/hambo_fpc.json"

[vars]
tile_views = "build/force_tile/abstract"
layout = "build/hambo_fpc/final/hambo_fpc.def"

[files]
synth = "build/hambo_fpc/synth/hambo_fpc.v"
def = "$layout"
gds = "build/hambo_fpc/final/hambo_fpc.gds"

[[macro]]
name = "force_tile"
lef = "$tile_views/force_tile.lef"
gds = "build/force_tile/final/force_tile.gds"
lib = { slow = "$tile_views/force_tile_slow.lib", typical = "$tile_views/force_tile_typical.lib", fast = "$tile_views/force_tile_fast.lib" }

[power]
workload = "test=workload,period_ns=0.833"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Exact pass latency across group sizes, configuration changes and a compute reset
[[extra_bench]]
top = "hambo_fpc_pass_tb"
files = ["tb/extra/hambo_fpc_pass_tb.sv"]
plusargs = ["+seed=1 +period_ns=0.833", "+seed=2 +stall_percent=0 +period_ns=0.833"]

# The coincident lists under zero SOFTENING. The bench holds the specification's twelve runs at most, the last two
# being the coincident case under SOFTENING 1.0 and under 1.0 with the sign bit set, so this third one runs here,
# for coverage and mutants, and on the routed pair in the own check coincident-top.
[[extra_bench]]
top = "hambo_fpc_tb"
files = ["tb/hambo_fpc_tb.sv"]
plusargs = ["+test=short +cases=tests/cases/top_coincident_zero +period_ns=0.833"]

# Configuration fetched after rst_n at ten clk phases against ring_clk, with a SOFTENING write during the fetch
[[extra_bench]]
top = "hambo_fpc_refetch_tb"
files = ["tb/extra/hambo_fpc_refetch_tb.sv"]
plusargs = ["+trials=10 +period_ns=0.833"]

# Configuration after writes during rst_n, after both resets in mid-transfer, and after a STATUS clear behind a ring reset
[[extra_bench]]
top = "hambo_fpc_config_reset_tb"
files = ["tb/extra/hambo_fpc_config_reset_tb.sv"]
plusargs = ["+case=write_in_reset +period_ns=0.833", "+case=both_resets +period_ns=0.833",
            "+case=status_clear +period_ns=0.833"]
