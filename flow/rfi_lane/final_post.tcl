# ----------------------------------------------------------------------------
# final_post.tcl    Routed timing by corner, extracted parasitics
# ----------------------------------------------------------------------------

source $::env(RFI_FLOW)/stage_timing.tcl
set report [open $::env(REPORTS_DIR)/6_final_lane.rpt w]
stage_timing $report "after detailed route, extracted parasitics"
close $report
