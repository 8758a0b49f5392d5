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
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Exact pass latency across group sizes, configuration changes and a compute reset
[[extra_bench]]
top = "hambo_fpc_pass_tb"
files = ["tb/extra/hambo_fpc_pass_tb.sv"]
plusargs = ["+seed=1", "+seed=2 +stall_percent=0"]

# Configuration fetched after rst_n at ten clk phases against ring_clk, with a SOFTENING write during the fetch
[[extra_bench]]
top = "hambo_fpc_refetch_tb"
files = ["tb/extra/hambo_fpc_refetch_tb.sv"]
plusargs = ["+trials=10"]
