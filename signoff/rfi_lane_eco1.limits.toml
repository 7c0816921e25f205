# rfi_lane_eco1: the metal-only change of the sample rule (MAD at least one LSB)
# on the routed lane of release 1.1, with the same limits as rfi_lane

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

# metal-only: every cell of release 1.1 stays, in its place and size
[[goal]]
figure = "cells_added"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

# the margin and power bounds of release 1.1 (not its measured figures)
[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[goal]]
figure = "power_mw"
max = 14.9
