# ----------------------------------------------------------------------------
# floorplan.tcl    Fixed lane outline and the netlist's area in it
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# ----------------------------------------------------------------------------
# Areas of the netlist
# ----------------------------------------------------------------------------

set scan_twin [dict create]
foreach pair $::env(RFI_SCAN_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}

set macro_area 0.0
set memories   0
set cell_area  0.0
set scan_area  0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $::env(SRAM_NAME)} { incr memories }
    continue
  }
  # Yosys buffers are removed later in this stage
  if {[string match sg13g2_buf_* [$master getName]]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_twin [$master getName]]} {
    set twin [$db findMaster [dict get $scan_twin [$master getName]]]
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}
if {$macro_area == 0.0 || $cell_area == 0.0} {
  utl::error FLW 901 "lane netlist has no macros or no cells"
}

# Clock tree and repair come on top of the scan netlist; the estimate is
# only printed against the fixed outline
set placed_area [expr {$cell_area + $scan_area}]

# ----------------------------------------------------------------------------
# Fixed outline
# ----------------------------------------------------------------------------

# The core is fixed in config.mk at RTL freeze. It must lie on the site and
# row grid, and the strip (4 lanes, 2 channels, the shared column and the
# edges) is built around the die that the margins give.
set margin_x [expr {round($::env(RFI_LANE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($::env(RFI_LANE_MARGIN) / $row_height) * $row_height}]
set core_width  $::env(RFI_LANE_CORE_WIDTH)
set core_height $::env(RFI_LANE_CORE_HEIGHT)
set sites [expr {$core_width / $site_width}]
set rows  [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  utl::error FLW 903 "core of $core_width x $core_height um is off the site and row grid"
}
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_area  [expr {$core_width * $core_height}]
set fixed_x  [expr {2 * $::env(RFI_STRIP_CHANNEL) + $::env(RFI_SHARED_COLUMN) + 2 * $::env(RFI_STRIP_EDGE)}]
set fixed_y  [expr {$::env(RFI_SOUTH_BAND) + $::env(RFI_STRIP_EDGE)}]

# The macro column and its pin bands must fit
source $::env(RFI_FLOW)/memory_bands.tcl
set sram_master [$db findMaster $::env(SRAM_NAME)]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set memory_count $::env(RFI_MEMORY_COUNT)
if {$memories != $memory_count || [llength $::env(RFI_MEMORY_ORIENTS)] != $memory_count} {
  utl::error FLW 904 "$memories memories of $::env(SRAM_NAME) in the netlist, $memory_count planned"
}
lassign [column_layout $::env(RFI_MEMORY_ORIENTS)] bands gaps
set band [expr {($core_height - $memory_count * $sram_height - $gaps * $::env(RFI_MACRO_GAP)) / $bands}]
if {$band < 4 * $::env(RFI_MACRO_HALO)} {
  utl::error FLW 902 "pin bands of [format %.1f $band] um are too low for the halos"
}

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts "Lane outline"
puts [format "  %-36s %10.0f um2" "cells, buffers aside" $cell_area]
puts [format "  %-36s %10.0f um2" "scan flip-flop increase" $scan_area]
puts [format "  %-36s %10.0f um2" "macros" $macro_area]
puts [format "  %-36s %10.0f um2" "core, fixed" $core_area]
puts [format "  %-36s %10.1f %%" "netlist over the core, before the tree" \
  [expr {100.0 * ($macro_area + $placed_area) / $core_area}]]
puts [format "  %-36s %10.2f x %.2f um" "core" $core_width $core_height]
puts [format "  %-36s %10.2f x %.2f um" "die" $die_width $die_height]
puts [format "  %-36s %10.1f um" "pin band height" $band]
puts [format "  %-36s %10.3f" "strip aspect" \
  [expr {(4 * $die_width + $fixed_x) / ($die_height + $fixed_y)}]]
