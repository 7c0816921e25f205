# ----------------------------------------------------------------------------
# floorplan.tcl    Strip outline from the lane outline
# ----------------------------------------------------------------------------

set db  [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

set lane [$db findMaster $::env(RFI_PARTITION)]
if {$lane eq "NULL"} {
  utl::error FLW 971 "no abstract of $::env(RFI_PARTITION) is loaded"
}
set lane_width  [expr {double([$lane getWidth]) / $dbu}]
set lane_height [expr {double([$lane getHeight]) / $dbu}]

# The lane outline was trimmed for this strip: its height and the south band
# set the strip height, the aspect sets its width, and the shared column
# takes what the four lanes and two channels leave.
set edge    $::env(RFI_STRIP_EDGE)
set channel $::env(RFI_STRIP_CHANNEL)
set rows [expr {round(($lane_height + $::env(RFI_SOUTH_BAND) - $edge) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2 * $edge}]
set sites [expr {round(($::env(RFI_STRIP_ASPECT) * $die_height - 2 * $edge) / $site_width)}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $edge}]
set shared [expr {$core_width - 4 * $lane_width - 2 * $channel}]
if {$shared < 200.0} {
  utl::error FLW 972 "shared column of [format %.1f $shared] um is too narrow"
}

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $edge $edge \
  [expr {$edge + $core_width}] [expr {$edge + $core_height}]]
set ::env(RFI_SHARED_WEST) [expr {$edge + 2 * $lane_width + $channel}]
set ::env(RFI_SHARED_EAST) [expr {$::env(RFI_SHARED_WEST) + $shared}]

puts "Strip outline"
puts [format "  %-24s %10.2f x %.2f um" "lane" $lane_width $lane_height]
puts [format "  %-24s %10.2f x %.2f um" "die" $die_width $die_height]
puts [format "  %-24s %10.2f um" "shared column" $shared]
puts [format "  %-24s %10.2f um" "south band" [expr {$edge + $core_height - $lane_height}]]
puts [format "  %-24s %10.3f" "aspect" [expr {$die_width / $die_height}]]
