# Force tile: the hardened partition, placed eight times in the cluster.
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the tile's planned 25,000 cells

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# Compute clock in functional mode: the 1.2 GHz grade.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

# Scan shift at 100 MHz.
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
