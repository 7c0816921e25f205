# rfi_flagger_w12: the strip of the derivative at a window length of 12,
# four rfi_lane_w12 in a row, with the product's interfaces

kind = "block"
kit = "ihp-sg13g2"
# twice the top's estimate of 11,000 cells, which the window length does not change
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

# margins and power bound of the product
[[goal]]
figure = "setup_slack_ns"
min = 0.15

[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[goal]]
figure = "power_mw"
max = 75.7
