# rfi_lane: the partition, hardened once and placed four times

kind = "block"
kit = "ihp-sg13g2"
cells = 32000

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

# outline at 52% utilization, fixed at RTL freeze
# (811,860 um2 of cells and memories over a core of 1,416.96 x 1,103.76 um,
# die 1,426.56 x 1,111.32 um = 1,585,365 um2)
[[goal]]
figure = "die_area_um2"
min = 1570000.0
max = 1600000.0
