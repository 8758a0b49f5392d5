include = ["signoff/force_tile.limits.toml", "signoff/force_tile_square_sources.toml", "signoff/force_tile_checks.toml"]
design = "designs/force_tile_square.json"

[vars]
layout = "build/force_tile_square/final/force_tile.def"

[files]
synth = "build/force_tile_square/synth/force_tile.v"
def = "$layout"
gds = "build/force_tile_square/final/force_tile.gds"

[power]
workload = "test=workload,period_ns=0.833"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Sources held for one and two cycles, bubbles, empty loads and resets in a full pipeline
[[extra_bench]]
top = "force_tile_stream_tb"
files = ["tb/extra/force_tile_stream_tb.sv"]
plusargs = ["+hold=1 +seed=1 +period_ns=0.833", "+hold=2 +seed=2 +period_ns=0.833",
            "+hold=1 +empty_percent=20 +seed=3 +period_ns=0.833",
            "+hold=2 +empty_percent=20 +bubble_percent=30 +seed=4 +period_ns=0.833",
            "+hold=1 +resets=8 +seed=5 +period_ns=0.833", "+hold=2 +resets=8 +empty_percent=10 +seed=7 +period_ns=0.833",
            "+hold=0 +resets=6 +empty_percent=10 +seed=6 +period_ns=0.833"]
