# ----------------------------------------------------------------------------
# spares.tcl    Spare cells for metal-only changes
# ----------------------------------------------------------------------------

# A set of spare gates stands at every point of a RFI_SPARE_PITCH grid
# outside the memories, with its inputs tied low, so that a later change can
# be made in the metal layers alone (doc/physical.rst section 2.1).
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set pitch  [expr {round($::env(RFI_SPARE_PITCH) * $dbu)}]
set margin [expr {round($::env(RFI_MACRO_HALO) * $dbu)}]
set tie    [[ord::get_db] findMaster $::env(RFI_SPARE_TIE)]
set tie_loads $::env(RFI_SPARE_TIE_LOADS)

set masters {}
foreach name $::env(RFI_SPARE_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 990 "no cell $name for the spare set"
  }
  lappend masters $master
}

set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc kept_out {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Sets on the grid
# ----------------------------------------------------------------------------

set ::spare_cells {}
set sets 0
set cells 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    if {[kept_out $x $y $keepouts]} continue
    set tie_net "NULL"
    set loads $tie_loads
    set ties 0
    set index 0
    foreach master $masters {
      set inst [odb::dbInst_create $block $master spare_${sets}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} continue
        if {$loads == $tie_loads} {
          set tie_inst [odb::dbInst_create $block $tie spare_${sets}_tie$ties]
          $tie_inst setLocation $x $y
          $tie_inst setPlacementStatus PLACED
          set tie_net [odb::dbNet_create $block spare_${sets}_tie${ties}_net]
          foreach tie_pin [$tie_inst getITerms] {
            if {[$tie_pin isOutputSignal]} { $tie_pin connect $tie_net }
          }
          lappend ::spare_cells $tie_inst
          incr ties
          incr cells
          set loads 0
        }
        $pin connect $tie_net
        incr loads
      }
      lappend ::spare_cells $inst
      incr index
      incr cells
    }
    incr sets
  }
}
global_connect
detailed_placement
check_placement -verbose

# Repair must leave the spares as they are
foreach inst $::spare_cells { $inst setDoNotTouch 1 }
utl::info FLW 991 "Spare sets placed: $sets, $cells cells with their ties."
