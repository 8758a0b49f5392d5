include = ["signoff/force_tile.limits.toml", "signoff/force_tile_sources.toml", "signoff/force_tile_checks.toml"]
design = "build/eco/designs/force_tile.json"

[vars]
layout = "build/eco/force_tile/force_tile.def"

[files]
synth = "build/eco/synth/force_tile.v"
def = "$layout"
gds = "build/eco/force_tile/force_tile.gds"

# The patched copy's runs carry their cases folder in their names.
[power]
workload = "test=workload,cases=tile"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Release 1.2 is a metal-only change on tile route 8: one D pin moves to another net, and the gate that drove
# it stays in place with no load.
[frozen]
start = "build/force_tile/final/force_tile.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]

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
max = 2

# Sources held for one and two cycles, bubbles, empty loads and resets in a full pipeline, on the patched copy's cases
[[extra_bench]]
top = "force_tile_stream_tb"
files = ["tb/extra/force_tile_stream_tb.sv"]
plusargs = ["+hold=1 +seed=1 +cases=build/eco/src/tests/cases/tile", "+hold=2 +seed=2 +cases=build/eco/src/tests/cases/tile", "+hold=1 +empty_percent=20 +seed=3 +cases=build/eco/src/tests/cases/tile", "+hold=2 +empty_percent=20 +bubble_percent=30 +seed=4 +cases=build/eco/src/tests/cases/tile", "+hold=1 +resets=8 +seed=5 +cases=build/eco/src/tests/cases/tile", "+hold=2 +resets=8 +empty_percent=10 +seed=7 +cases=build/eco/src/tests/cases/tile", "+hold=0 +resets=6 +empty_percent=10 +seed=6 +cases=build/eco/src/tests/cases/tile"]
