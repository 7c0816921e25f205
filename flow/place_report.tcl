# ----------------------------------------------------------------------------
# place_report.tcl    Placed timing at the slow corner, supply check
# ----------------------------------------------------------------------------

# Buffers from repair have no supply yet
global_connect
set ::env(RFI_CELLS_PLACED) 1
source $::env(RFI_FLOW)/check_supply.tcl

set report_file $::env(REPORTS_DIR)/3_place_slow.rpt
set report [open $report_file w]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts $report "Placed [$block getName], slow corner, placement parasitics"
puts $report [format "  %-26s %.2f x %.2f um" die [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "  %-26s %.2f x %.2f um" core [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "  %-26s %d" "placed cells" $cells]
puts $report [format "  %-26s %.0f um2" "cell area" $cell_area]
puts $report [format "  %-26s %.0f um2" "macro area" $macro_area]
puts $report [format "  %-26s %.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "  %-26s %.3f ns" "setup WNS" [sta::worst_slack -max -corner slow]]
puts $report [format "  %-26s %.3f ns" "setup TNS" [sta::total_negative_slack -max -corner slow]]

# ----------------------------------------------------------------------------
# Worst paths with their logic depth
# ----------------------------------------------------------------------------

puts $report "\nWorst setup paths (depth counts cell stages between the registers)"
puts $report [format "  %8s %5s  %-50s %s" slack depth startpoint endpoint]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 \
                -endpoint_path_count 1 -sort_by_slack] {
  set instances {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    lappend instances [get_full_name [get_cells -of_objects $pin]]
  }
  set depth [expr {[llength [lsort -unique $instances]] - 1}]
  puts $report [format "  %8.3f %5d  %-50s %s" [get_property $path slack] $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

close $report
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 \
  >> $report_file
report_checks -path_delay min -corner fast -digits 3 >> $report_file
puts [join [lrange [split [exec cat $report_file] \n] 0 40] \n]
puts "Full report: $report_file"
