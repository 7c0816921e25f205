# ----------------------------------------------------------------------------
# route_pre.tcl    Routing capacity and edge antenna diodes
# ----------------------------------------------------------------------------

# The adjustments of the floorplan are not kept in the database
source $::env(FASTROUTE_TCL)

# The lane's abstract carries no antenna gate area, so the top's router
# cannot protect a wire that ends on a lane input. A diode is placed beside
# every gate that an input port drives, before the wires exist.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(RFI_EDGE_DIODE)]
if {$diode eq "NULL"} {
  utl::error FLW 950 "diode master $::env(RFI_EDGE_DIODE) not found"
}
set diode_pin ""
foreach pin [$diode getMTerms] {
  if {[$pin getSigType] eq "SIGNAL"} { set diode_pin $pin }
}

set added 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
  set net [$port getNet]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set gate [$pin getInst]
    if {[[$gate getMaster] getName] eq $::env(RFI_EDGE_DIODE)} continue
    set cell [odb::dbInst_create $block $diode "edge_diode_$added"]
    set location [$gate getLocation]
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
    [$cell findITerm [$diode_pin getName]] connect $net
    incr added
  }
}
if {$added == 0} {
  utl::error FLW 951 "no lane input found for edge diodes"
}
utl::info FLW 952 "Edge antenna diodes placed: $added."

global_connect
detailed_placement
check_placement -verbose
