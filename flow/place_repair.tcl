# ----------------------------------------------------------------------------
# place_repair.tcl    Setup repair after detailed placement
# ----------------------------------------------------------------------------

# The stock flow repairs timing only after the clock tree. A bounded setup
# pass here sizes the high-fanout trees (reset, scan enable) that
# repair_design built from the smallest buffer.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 100 -max_passes 40 \
  -max_buffer_percent 10 -max_utilization 60 -match_cell_footprint

detailed_placement
optimize_mirroring
utl::info FLW 962 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

source $::env(RFI_FLOW)/place_report.tcl
