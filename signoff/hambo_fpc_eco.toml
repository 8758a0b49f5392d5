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

# The top's routed database of release 1.1 (top route 11) is not changed by the ECO.
[frozen]
start = "build/hambo_fpc/final/hambo_fpc.def"
keep = ["netlist", "placement", "base_layers", "clock_tree", "pins", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# Exact pass latency, on the patched copy's cases across group sizes, configuration changes and a compute reset
[[extra_bench]]
top = "hambo_fpc_pass_tb"
files = ["tb/extra/hambo_fpc_pass_tb.sv"]
plusargs = ["+seed=1 +cases=build/eco/src/tests/cases/top", "+seed=2 +stall_percent=0 +cases=build/eco/src/tests/cases/top"]

# Configuration fetched after rst_n at ten clk phases against ring_clk, with a SOFTENING write during the fetch
[[extra_bench]]
top = "hambo_fpc_refetch_tb"
files = ["tb/extra/hambo_fpc_refetch_tb.sv"]
plusargs = ["+trials=10"]
