# ----------------------------------------------------------------------------
# synth_report.tcl    Cell count and area of a synthesized level
# ----------------------------------------------------------------------------

set odb_file $::env(RESULTS)/1_synth.odb
if {![file exists $odb_file]} {
  puts "ERROR: no synthesized database at $odb_file"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach group {logic buffer tie flop gate macro} {
  set count($group) 0
  set area($group) 0.0
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  switch -glob -- $name {
    sg13g2_buf_*          { set group buffer }
    sg13g2_tie*           { set group tie }
    sg13g2_*df*           { set group flop }
    sg13g2_*lgcp*         { set group gate }
    default {
      set group [expr {[$master isBlock] ? "macro" : "logic"}]
    }
  }
  incr count($group)
  set area($group) [expr {$area($group) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Yosys and ABC buffers are removed at the floorplan, so they are counted apart
set cells [expr {$count(logic) + $count(flop) + $count(gate)}]
set cell_area [expr {$area(logic) + $area(flop) + $area(gate)}]

puts "synthesized cells of [$block getName]"
puts [format "  %-28s %8s %12s" group count "area (um2)"]
foreach group {logic flop gate tie buffer macro} {
  puts [format "  %-28s %8d %12.0f" $group $count($group) $area($group)]
}
puts [format "  %-28s %8d %12.0f" "cells, buffers and ties aside" $cells $cell_area]
