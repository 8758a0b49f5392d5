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
