# ----------------------------------------------------------------------------
# check_macros.tcl    Stop on an illegal macro placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set misses {}
set boxes {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misses "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "$name lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      lappend misses "$name is off the manufacturing grid"
      break
    }
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend misses "$name overlaps $other_name"
    }
  }
  lappend boxes [list $name $box]
}

if {![llength $boxes]} {
  lappend misses "no macro found"
}
foreach miss $misses { puts "ERROR: $miss" }
if {[llength $misses]} {
  utl::error FLW 941 "[llength $misses] illegal macro placements"
}
puts "Macros legal: [llength $boxes]"
