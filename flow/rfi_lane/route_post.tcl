# ----------------------------------------------------------------------------
# route_post.tcl    Global route timing gate before detailed routing
# ----------------------------------------------------------------------------

source $::env(RFI_FLOW)/stage_timing.tcl

# Late hold repair
# Detailed routing took up to 0.2 ns of fast-corner hold from the memory
# inputs against this estimate (lane-route-4), so their hold is repaired
# here with that much margin, where new buffers still get wire estimates.
global_route -start_incremental
repair_timing -hold -hold_margin $::env(RFI_GRT_HOLD_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set report [open $::env(REPORTS_DIR)/5_1_grt_lane.rpt w]
stage_timing $report "after global route and repair, global route parasitics"
close $report

# Detailed routing takes most of the run, so it starts only when global
# routing is close. Overflow already stops global_route itself.
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
if {$setup_wns < -$::env(RFI_GRT_SETUP_LIMIT) || $hold_wns < -$::env(RFI_GRT_HOLD_LIMIT)} {
  utl::error FLW 955 [format "global route timing too far off for detailed routing: setup %.3f ns, hold %.3f ns" \
    $setup_wns $hold_wns]
}
utl::info FLW 956 [format "Global route timing: setup %.3f ns, hold %.3f ns." $setup_wns $hold_wns]
