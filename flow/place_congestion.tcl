# ----------------------------------------------------------------------------
# place_congestion.tcl    Global route of a placed level, clocks ideal
# ----------------------------------------------------------------------------

read_db $::env(ODB)
source $::env(RFI_ROOT)/flow/fastroute.tcl

# The clock nets are routed like signals here, since no tree is built yet
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_DIR)/place_congestion.rpt


# Layer usage and overflow
puts "Placed global route of [[ord::get_db_block] getName]"
