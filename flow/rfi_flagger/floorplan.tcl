# ----------------------------------------------------------------------------
# floorplan.tcl    Fixed strip outline around the lanes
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

# The strip outline is fixed with the lane's at RTL freeze. The lane
# abstract must fill it as planned: four lanes, two channels and the shared
# column across, and the lane above the south band.
set edge    $::env(RFI_STRIP_EDGE)
set channel $::env(RFI_STRIP_CHANNEL)
set die_width   $::env(RFI_STRIP_WIDTH)
set die_height  $::env(RFI_STRIP_HEIGHT)
set core_width  [expr {$die_width - 2 * $edge}]
set core_height [expr {$die_height - 2 * $edge}]
set shared [expr {$core_width - 4 * $lane_width - 2 * $channel}]
set south  [expr {$die_height - $edge - $lane_height}]
if {abs($shared - $::env(RFI_SHARED_COLUMN)) > 0.5} {
  utl::error FLW 972 "shared column of [format %.2f $shared] um, planned $::env(RFI_SHARED_COLUMN) um"
}
if {abs($south - $::env(RFI_SOUTH_BAND)) > 0.5} {
  utl::error FLW 973 "south band of [format %.2f $south] um, planned $::env(RFI_SOUTH_BAND) um"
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
