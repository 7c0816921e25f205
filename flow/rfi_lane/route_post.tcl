# ----------------------------------------------------------------------------
# route_post.tcl    Global route timing gate before detailed routing
# ----------------------------------------------------------------------------

source $::env(RFI_FLOW)/stage_timing.tcl

# Late hold repair
# Hold is repaired once more on the global route, where new buffers still
# get wire estimates. A margin that covers what detailed routing takes from
# the memory inputs (0.25 ns in lane-route-6) left the global route
# congested, so the ECO mends the rest.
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
