# ----------------------------------------------------------------------------
# macros.tcl    Memory column with two facing pin bands
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Memories in the order of their instance names (memory 0 first)
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    lappend memories [list [$inst getName] $inst]
  }
}
set memories [lmap entry [lsort -dictionary -index 0 $memories] { lindex $entry 1 }]
if {[llength $memories] != 4} {
  utl::error FLW 931 "expected 4 memories of $::env(SRAM_NAME), found [llength $memories]"
}

set height [[[lindex $memories 0] getMaster] getHeight]
set gap    [expr {round($::env(RFI_MACRO_GAP) * $dbu)}]
set west   [$core xMin]
set top    [$core yMax]
set bottom [$core yMin]

# North to south: memory 0 (R0, pins down), band A, memory 1 (MX, pins up),
# memory 2 (R0, back to back with 1), band B, memory 3 (MX, pins up).
# Memories 0 and 3 stand flush with the core edges, and the bands share what
# is left of the column height.
set band [expr {($top - $bottom - 4 * $height - $gap) / 2}]
set rows [list \
  [expr {$top - $height}]                       R0 \
  [expr {$top - 2 * $height - $band}]           MX \
  [expr {$top - 3 * $height - $band - $gap}]    R0 \
  $bottom                                       MX]

foreach inst $memories {y orient} $rows {
  # Keep every corner on the manufacturing grid
  set y [expr {$y / 10 * 10}]
  $inst setOrient $orient
  $inst setLocation $west $y
  $inst setPlacementStatus FIRM
  puts [format "  %-48s %-3s at (%.2f, %.2f)" [$inst getName] $orient \
    [expr {double($west) / $dbu}] [expr {double($y) / $dbu}]]
}
