# Hambo-FPC cluster top: list buffers, feeder, reduction and accumulators around eight force tiles.
kind = "block"
kit = "asap7"
cells = 40000                  # ceiling: twice the top level's planned 20,000 cells

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.8   # 4 mW at 1.0 GHz, scaled to the 1.2 GHz grade

# Compute clock in functional mode: the 1.2 GHz grade.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

# Ring clock, asynchronous to the compute clock.
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz on both clocks.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Any other clock.
[[timing.clock]]
name = "*"
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

# West edge: source and target streams, ready included.
[[timing.port]]
name = ["src_*", "tgt_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# East edge: results.
[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.5]

# Ring in and ring out: 40% of the ring period.
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every port in scan shift: 40% of the shift period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# Any other port, and the driver and load of every port.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Sustained workload: 512-source lists, each against four target groups.
[[goal]]
figure = "bench_interactions_per_cycle"
min = 7.5

# Outline: about twice as wide as tall at the 188.7 um that two SRAM rows and
# the spine between them set, so about 377 x 189 um, with 1% for the grids.
[[goal]]
figure = "die_area_um2"
max = 72000
