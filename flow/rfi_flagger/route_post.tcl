# ----------------------------------------------------------------------------
# route_post.tcl    Repair and timing gate after global routing
# ----------------------------------------------------------------------------

source $::env(RFI_FLOW)/stage_timing.tcl

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

# The stock repair at this stage legalizes in the default window, which
# cannot move a new wire buffer out of a lane channel's blockage (DPL-0036).
# It is skipped by SKIP_INCREMENTAL_REPAIR and run here with a window as
# tall as a lane. Antenna repair follows it, because repair_design after the
# router's jumpers stops with EST-0104.
set window $::env(RFI_GRT_PLACE_WINDOW)

# The incremental router stopped with GRT-0116 on this strip where, allowed
# to finish, its final report showed no overflow (make-signoff-4). It is
# allowed to finish here, and any overflow in its report still stops the run.
proc reroute {name} {
  set report $::env(REPORTS_DIR)/congestion_$name.rpt
  file delete -force $report
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  if {![file exists $report]} return
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[string match "*violation type*" $text]} {
    utl::error FLW 988 "global route overflow after $name, see $report"
  }
}

estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement $window
reroute repair_design

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement -max_displacement $window
reroute repair_timing

# Antennas
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Late hold repair and gate
# ----------------------------------------------------------------------------

# The reroute after repair can leave hold misses at the lane pins, which are
# mended here once.
if {[worst_slack -min] < 0} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  detailed_placement -max_displacement $window
  reroute hold
  estimate_parasitics -global_routing
}

set report [open $::env(REPORTS_DIR)/5_1_grt_top.rpt w]
stage_timing $report "after global route and repair, global route parasitics"
close $report

# Detailed routing of the strip takes most of the run, so it starts only when
# global routing is close. Overflow already stops global_route itself.
set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
if {$setup_wns < -$::env(RFI_GRT_SETUP_LIMIT) || $hold_wns < -$::env(RFI_GRT_HOLD_LIMIT)} {
  utl::error FLW 985 [format "global route timing too far off for detailed routing: setup %.3f ns, hold %.3f ns" \
    $setup_wns $hold_wns]
}
utl::info FLW 986 [format "Global route timing: setup %.3f ns, hold %.3f ns." $setup_wns $hold_wns]
