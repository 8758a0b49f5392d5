include = ["signoff/hambo_fpc.limits.toml", "signoff/hambo_fpc_sources.toml"]
design = "designs/hambo_fpc.json"

[vars]
tile_views = "build/force_tile/abstract"
layout = "build/hambo_fpc/final/hambo_fpc.def"

[files]
synth = "build/hambo_fpc/synth/hambo_fpc.v"
def = "$layout"
gds = "build/hambo_fpc/final/hambo_fpc.gds"

[[mode]]
name = "func"
sdc = ["constraints/hambo_fpc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hambo_fpc.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "force_tile"
lef = "$tile_views/force_tile.lef"
gds = "build/force_tile/final/force_tile.gds"
lib = { slow = "$tile_views/force_tile_slow.lib", typical = "$tile_views/force_tile_typical.lib", fast = "$tile_views/force_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low; the chains are stitched through the tiles after global placement"

# RESETS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each through a two-flop synchronizer in its own domain"

# CONFIGURATION AND STATUS HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request_q*", "u_config_crossing.acknowledge_q*", "u_status_crossing.request_q*", "u_status_crossing.acknowledge_q*"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.hold_q*", "u_status_crossing.hold_q*"]
reason = "held words, taken only after the synchronized request has arrived and not changed until it is acknowledged"
