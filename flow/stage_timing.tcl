# ----------------------------------------------------------------------------
# stage_timing.tcl    Setup and hold slack by corner
# ----------------------------------------------------------------------------

proc stage_timing {channel title} {
  puts $channel "Timing $title"
  puts $channel [format "  %-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {slow fast} {
    puts $channel [format "  %-8s %12.3f %12.3f %12.3f %12.3f" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  puts $channel ""
}
