include = ["signoff/force_tile.limits.toml", "signoff/force_tile_sources.toml", "signoff/force_tile_checks.toml"]
design = "designs/force_tile.json"

[vars]
layout = "build/force_tile/final/force_tile.def"

[files]
synth = "build/force_tile/synth/force_tile.v"
def = "$layout"
gds = "build/force_tile/final/force_tile.gds"

[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
