# ----------------------------------------------------------------------------
# macros.tcl    Four lanes along the strip, logic columns inward
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Lanes in the order of their instance names, west to east
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(RFI_PARTITION)} {
    lappend lanes [list [$inst getName] $inst]
  }
}
set lanes [lmap entry [lsort -dictionary -index 0 $lanes] { lindex $entry 1 }]
if {[llength $lanes] != 4} {
  utl::error FLW 991 "expected 4 instances of $::env(RFI_PARTITION), found [llength $lanes]"
}

set width   [[[lindex $lanes 0] getMaster] getWidth]
set height  [[[lindex $lanes 0] getMaster] getHeight]
set channel [expr {round($::env(RFI_STRIP_CHANNEL) * $dbu)}]
set y       [expr {([$core yMax] - $height) / 10 * 10}]

# u_lane2 and u_lane3 are mirrored so that every logic column faces the
# shared column. The channels between the pairs are left without cells.
set columns [list \
  [$core xMin]                                  R0 \
  [expr {[$core xMin] + $width + $channel}]     R0 \
  [expr {[$core xMax] - 2 * $width - $channel}] MY \
  [expr {[$core xMax] - $width}]                MY]

foreach inst $lanes {x orient} $columns {
  set x [expr {$x / 10 * 10}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "  %-10s %-3s at (%.2f, %.2f)" [$inst getName] $orient \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

foreach {west east} [list \
    [[[lindex $lanes 0] getBBox] xMax] [[[lindex $lanes 1] getBBox] xMin] \
    [[[lindex $lanes 2] getBBox] xMax] [[[lindex $lanes 3] getBBox] xMin]] {
  odb::dbBlockage_create $block $west $y $east [$core yMax]
}
