# pcc_lane: one carrier's lane partition, instantiated eight times at the top
kind = "block"
kit = "asap7"
cells = 56000                      # twice the lane estimate of 28,000

[limits]
ir_drop_pct = 0.8                  # the lane's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.055]

[[goal]]
figure = "die_area_um2"
max = 9029                         # outline 101.952 x 88.560 um at the starting utilization of 58%
