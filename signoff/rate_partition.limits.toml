# Rate partition limits, from the specification

kind = "block"
kit = "asap7"

# twice the planned 28,000 cells
cells = 56000

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# 3% at 1.25 times peak load is 2.4% at peak, shared as 0.6% here and 1.8% in the unit
[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"

[power]
corner = "SS"
