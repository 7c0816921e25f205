# ----------------------------------------------------------------------------
# macros.tcl    Memory column with its pin bands
# ----------------------------------------------------------------------------

source $::env(RFI_FLOW)/memory_bands.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Orientations from north to south, one a memory in the order of their
# instance names: R0 faces the pins down, MX up
set orients  $::env(RFI_MEMORY_ORIENTS)
set memories [lane_memories $block $::env(SRAM_NAME) $::env(RFI_MEMORY_COUNT)]
if {[llength $orients] != [llength $memories]} {
  utl::error FLW 931 "[llength $orients] orientations for [llength $memories] memories"
}

set height [[[lindex $memories 0] getMaster] getHeight]
set gap    [expr {round($::env(RFI_MACRO_GAP) * $dbu)}]
set west   [$core xMin]

# The bands share what is left of the column height, and memories back to
# back stand RFI_MACRO_GAP apart
lassign [column_layout $orients] bands gaps
set band [expr {([$core yMax] - [$core yMin] - [llength $memories] * $height - $gaps * $gap) / $bands}]

set y [$core yMax]
set previous ""
foreach inst $memories orient $orients {
  if {$orient eq "MX"} { set y [expr {$y - $band}] }
  if {$orient eq "R0" && $previous eq "MX"} { set y [expr {$y - $gap}] }
  set y [expr {$y - $height}]
  set previous $orient

  # Keep every corner on the manufacturing grid
  set y_grid [expr {$y / 10 * 10}]
  $inst setOrient $orient
  $inst setLocation $west $y_grid
  $inst setPlacementStatus FIRM
  puts [format "  %-48s %-3s at (%.2f, %.2f)" [$inst getName] $orient \
    [expr {double($west) / $dbu}] [expr {double($y_grid) / $dbu}]]
}

dict for {letter entry} [memory_bands $memories $core] {
  lassign $entry members low high
  puts [format "  pin band %s %8.2f um high, memories %s" $letter [expr {double($high - $low) / $dbu}] \
    [lmap memory $members { $memory getName }]]
}
