# rfi_flagger_eco2: sign-off configuration of the mended strip

include = "signoff/rfi_flagger.limits.toml"
design  = "designs/rfi_flagger_eco2.json"

# Views of the routed lane after its metal-only change
[vars]
lane_views = "build/rfi_lane/eco1_views"

[files]
synth = "build/rfi_flagger_eco2/results/ihp-sg13g2/rfi_flagger_eco2/base/1_2_yosys.v"
odb   = "build/rfi_flagger_eco2/results/ihp-sg13g2/rfi_flagger_eco2/eco/6_final.odb"
gds   = "build/rfi_flagger_eco2/results/ihp-sg13g2/rfi_flagger_eco2/eco/6_final.gds"

# ----------------------------------------------------------------------------
# Margins and power
# ----------------------------------------------------------------------------

# The bounds of release 1.1, which the strip's own limits leave to the
# configuration
[[goal]]
figure = "setup_slack_ns"
min    = 0.15

[[goal]]
figure = "hold_slack_ns"
min    = 0.05

[[goal]]
figure = "power_mw"
max    = 75.7

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rfi_flagger_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfi_flagger_shift.sdc"]

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The strip holds over 10,000 cells, so its DRC runs the kit's main rules,
# as a release does. The extra rules ran for over 2 h 20 min on 6 threads
# without an end in the run of top-route-2; the lane runs them in its own
# sign-off.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Lane partition and memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The changed lane, signed off by its own release 1.2 run
[[macro]]
name   = "rfi_lane"
lef    = "$lane_views/rfi_lane.lef"
gds    = "build/rfi_lane/results/ihp-sg13g2/rfi_lane/eco1/6_final.gds"
lib    = { slow = "$lane_views/rfi_lane_slow.lib", typical = "$lane_views/rfi_lane_typ.lib", fast = "$lane_views/rfi_lane_fast.lib" }
report = "build/signoff/rfi_lane_eco1/report.json"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain; rst_n also clears the first flip-flop of u_main_status_sync in the reg_clk domain, which the register file reads through the two stages behind it, and the first stage of the register file's acknowledge synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in scan shift the synchronized resets are held released by scan_en, so the raw resets reach the chains only through the synchronizer stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file.transfer_request", "u_config_sync.transfer_acknowledge"]
reason = "four-phase configuration handshake: request and acknowledge each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.transfer_enable", "u_register_file.transfer_bypass", "u_register_file.transfer_k_sample", "u_register_file.transfer_k_channel", "u_register_file.transfer_clear"]
reason = "transfer data is held stable from the request until the acknowledge returns, and the clk side loads it under the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_config_sync.snapshot_counters", "u_config_sync.snapshot_synced", "u_config_sync.snapshot_warm"]
reason = "the counter snapshot is taken under the synchronized request and read in the reg_clk domain only after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Lockup latches of the scan stitch, one on each side of the reg_clk segment
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1) hold the last bit of one clock's segment for half a cycle, so that the next clock's first flip-flop never races it in shift"

# Every register of the register file is eight bits wide or less
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map of the interface specification defines no writable field above bit 7, so those write data bits have no load"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_lane2/scan_in[0]" = 0, "u_lane2/scan_in[1]" = 0, "u_lane2/scan_in[2]" = 0, "u_lane2/scan_in[3]" = 0, "u_lane2/scan_in[4]" = 0, "u_lane2/scan_in[5]" = 0, "u_lane2/scan_in[6]" = 0, "u_lane2/scan_in[7]" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after synthesis and the chains are stitched in the layout, where the top segment of each chain feeds u_lane2, so its scan inputs are held with scan_en for the comparison"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip grid feeds the strip at the west and east ends of its TopMetal2
# straps, 2 um inside the die edge, one point a strap end. The points are
# read from the strip grid of the routed strip (make top-power-sources).
[power]
mode = "func"
# Feed points: generated by scripts/power_sources.py from the routed strip
sources.VDD = [
  ["TopMetal2", 2.0, 61.34], ["TopMetal2", 6104.24, 61.34],
  ["TopMetal2", 2.0, 121.34], ["TopMetal2", 6104.24, 121.34],
  ["TopMetal2", 2.0, 181.34], ["TopMetal2", 6104.24, 181.34],
  ["TopMetal2", 2.0, 241.34], ["TopMetal2", 6104.24, 241.34],
  ["TopMetal2", 2.0, 301.34], ["TopMetal2", 6104.24, 301.34],
  ["TopMetal2", 2.0, 361.34], ["TopMetal2", 6104.24, 361.34],
  ["TopMetal2", 2.0, 421.34], ["TopMetal2", 6104.24, 421.34],
  ["TopMetal2", 2.0, 481.34], ["TopMetal2", 6104.24, 481.34],
  ["TopMetal2", 2.0, 541.34], ["TopMetal2", 6104.24, 541.34],
  ["TopMetal2", 2.0, 601.34], ["TopMetal2", 6104.24, 601.34],
  ["TopMetal2", 2.0, 661.34], ["TopMetal2", 6104.24, 661.34],
  ["TopMetal2", 2.0, 721.34], ["TopMetal2", 6104.24, 721.34],
  ["TopMetal2", 2.0, 781.34], ["TopMetal2", 6104.24, 781.34],
  ["TopMetal2", 2.0, 841.34], ["TopMetal2", 6104.24, 841.34],
  ["TopMetal2", 2.0, 901.34], ["TopMetal2", 6104.24, 901.34],
  ["TopMetal2", 2.0, 961.34], ["TopMetal2", 6104.24, 961.34],
  ["TopMetal2", 2.0, 1021.34], ["TopMetal2", 6104.24, 1021.34],
  ["TopMetal2", 2.0, 1081.34], ["TopMetal2", 6104.24, 1081.34],
  ["TopMetal2", 2.0, 1141.34], ["TopMetal2", 6104.24, 1141.34],
  ["TopMetal2", 2.0, 1201.34], ["TopMetal2", 6104.24, 1201.34],
]
sources.VSS = [
  ["TopMetal2", 2.0, 31.34], ["TopMetal2", 6104.24, 31.34],
  ["TopMetal2", 2.0, 91.34], ["TopMetal2", 6104.24, 91.34],
  ["TopMetal2", 2.0, 151.34], ["TopMetal2", 6104.24, 151.34],
  ["TopMetal2", 2.0, 211.34], ["TopMetal2", 6104.24, 211.34],
  ["TopMetal2", 2.0, 271.34], ["TopMetal2", 6104.24, 271.34],
  ["TopMetal2", 2.0, 331.34], ["TopMetal2", 6104.24, 331.34],
  ["TopMetal2", 2.0, 391.34], ["TopMetal2", 6104.24, 391.34],
  ["TopMetal2", 2.0, 451.34], ["TopMetal2", 6104.24, 451.34],
  ["TopMetal2", 2.0, 511.34], ["TopMetal2", 6104.24, 511.34],
  ["TopMetal2", 2.0, 571.34], ["TopMetal2", 6104.24, 571.34],
  ["TopMetal2", 2.0, 631.34], ["TopMetal2", 6104.24, 631.34],
  ["TopMetal2", 2.0, 691.34], ["TopMetal2", 6104.24, 691.34],
  ["TopMetal2", 2.0, 751.34], ["TopMetal2", 6104.24, 751.34],
  ["TopMetal2", 2.0, 811.34], ["TopMetal2", 6104.24, 811.34],
  ["TopMetal2", 2.0, 871.34], ["TopMetal2", 6104.24, 871.34],
  ["TopMetal2", 2.0, 931.34], ["TopMetal2", 6104.24, 931.34],
  ["TopMetal2", 2.0, 991.34], ["TopMetal2", 6104.24, 991.34],
  ["TopMetal2", 2.0, 1051.34], ["TopMetal2", 6104.24, 1051.34],
  ["TopMetal2", 2.0, 1111.34], ["TopMetal2", 6104.24, 1111.34],
  ["TopMetal2", 2.0, 1171.34], ["TopMetal2", 6104.24, 1171.34],
]
# End of the generated feed points

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "rfi_register_file"
text   = ["default: begin"]
reason = "reset and every transition write one of the three state codes, and every input of the state logic but the host port is a flip-flop of reg_clk, so no input sequence reaches the fourth code; only an upset of the state flip-flops does, and the probe testbench forces it and checks the recovery (make eco2-probe)"
