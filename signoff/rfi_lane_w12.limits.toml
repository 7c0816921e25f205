# rfi_lane_w12: the partition of the derivative at a window length of 12,
# with three memories, hardened once and placed four times in rfi_flagger_w12

kind = "block"
kit = "ihp-sg13g2"
# twice the derivative's estimate of 6,500 cells per lane
cells = 13000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# main clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# margins and power bound of the product
[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[goal]]
figure = "power_mw"
max = 14.9
