# rfi_flagger_eco1: the metal-only change of the sample rule (MAD at least one LSB)
# on the routed strip of release 1.1, with the same limits as rfi_flagger

kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.47

# main clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

# register-port clock
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# beamformer input
[[timing.port]]
name = ["bf_*"]
modes = ["func"]
input_ns = [0.0, 3.8]

# packetizer output
[[timing.port]]
name = ["pk_*"]
modes = ["func"]
output_ns = [0.0, 3.4]

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 20.0]

# scan ports outside shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_msamples_per_s"
min = 472.0

[[goal]]
figure = "bench_latency_cycles"
max = 26.0

# strip outline from the lane outline at 52% utilization, fixed at RTL freeze
# (6,106.24 x 1,221.32 um = 7,457,673 um2, aspect 5:1)
[[goal]]
figure = "die_area_um2"
min = 7390000.0
max = 7530000.0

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
max = 75.7
