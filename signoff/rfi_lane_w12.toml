# rfi_lane_w12: sign-off configuration of the partition at a window of 12

include = "signoff/rfi_lane_w12.limits.toml"
design  = "designs/rfi_lane_w12.json"

[files]
synth = "build/rfi_lane_w12/results/ihp-sg13g2/rfi_lane_w12/base/1_2_yosys.v"
odb   = "build/rfi_lane_w12/results/ihp-sg13g2/rfi_lane_w12/eco/6_final.odb"
gds   = "build/rfi_lane_w12/results/ihp-sg13g2/rfi_lane_w12/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rfi_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfi_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, second set (v2)
# ----------------------------------------------------------------------------

# The first set (v1) gave the scan outputs half the period in the functional
# mode and every port a minimum of 0 in shift. Flat timing of v1 (flat-1)
# missed by 0.253 ns at the scan outputs of u_lane3, whose route to the west
# scan pins takes 1.93 ns, so v2 keeps the lane to 6.0 ns there. Hold does
# not depend on the period, and in shift the data ports and the reset are
# driven and loaded as in the functional mode, so v2 keeps their functional
# minimum of 0.2 ns in shift.

# Data from the top, registered at the lane boundary
[[timing.port]]
name     = ["in_*", "cfg_sample_k*"]
modes    = ["func"]
input_ns = [0.2, 6.5]

# Synchronized reset from the top
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.2, 4.0]

# Results to the top, straight from the output registers
[[timing.port]]
name      = ["out_*"]
modes     = ["func"]
output_ns = [0.2, 6.5]

# Scan ports outside shift
[[timing.port]]
name      = ["scan_en", "scan_in*"]
modes     = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 6.0]

# Scan shift: the data ports and the reset keep their functional minimum
[[timing.port]]
name     = ["in_*", "cfg_sample_k*", "rst_n"]
modes    = ["shift"]
input_ns = [0.2, 20.0]

[[timing.port]]
name      = ["out_*"]
modes     = ["shift"]
output_ns = [0.2, 20.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a pF unit,
# which no load meets. The flow reads 64 fF, the value that was meant.
[[timing.macro_pin]]
name   = ["*u_sram/A_DOUT*"]
reason = "Liberty limit of 6.4e-14 pF on A_DOUT is a unit slip for 64 fF; the read capture flip-flop beside the pin is the only load"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after synthesis and the chains are stitched in the layout"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The lane is fed at its TopMetal1 supply pins, which are the default sources
[power]
mode = "func"
