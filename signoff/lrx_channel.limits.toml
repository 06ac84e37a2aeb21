# lrx_channel: the channel partition, hardened once and placed four times
kind = "block"
kit = "ihp-sg13g2"

# Twice the partition's planned 26,000 cells
cells = 52000

# Static drop shared with the top, which takes the other 1.0%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Crossings and asynchronous inputs
[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
