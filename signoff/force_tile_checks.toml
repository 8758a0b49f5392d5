[[mode]]
name = "func"
sdc = ["constraints/force_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/force_tile.sdc"]

# Spine inputs: the top launches 300 ps after its clock. Each group's least delay is derived from the routed
# cluster at FF (constraints notes, Tile ports), and holds in both modes because hold does not depend on the period.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.005, 0.3]

[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = "tgt_*"
modes = ["func"]
input_ns = [0.006, 0.3]

[[timing.port]]
name = "pass_start"
modes = ["func"]
input_ns = [0.008, 0.3]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.002, 0.3]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.005, 4.0]

[[timing.port]]
name = "tgt_*"
modes = ["shift"]
input_ns = [0.006, 4.0]

[[timing.port]]
name = "pass_start"
modes = ["shift"]
input_ns = [0.008, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.002, 4.0]

# Spine outputs: the top captures 300 ps before the next edge.
[[timing.port]]
name = ["term_*"]
modes = ["func"]
output_ns = [0.0, 0.3]

# Every port in scan shift: 40% of the shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan ports in functional mode, and the driver and load of every port.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties the scan outputs low; the chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["cfg_softening[19]"]
reason = "the softening register holds a square, so the tile ignores its sign bit (plan, Arithmetic, Steps of one interaction, step 5)"
