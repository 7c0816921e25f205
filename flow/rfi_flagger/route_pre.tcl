# ----------------------------------------------------------------------------
# route_pre.tcl    Routing capacity and lane edge antenna diodes
# ----------------------------------------------------------------------------

# The adjustments of the floorplan are not kept in the database
source $::env(FASTROUTE_TCL)

# The lane's abstract carries no antenna values, so the router cannot protect
# a wire that ends on a lane input or starts at a lane output. A diode is
# placed beside every lane input pin and beside every top gate that a lane
# output drives, before the wires exist.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster $::env(RFI_EDGE_DIODE)]
if {$diode eq "NULL"} {
  utl::error FLW 980 "diode master $::env(RFI_EDGE_DIODE) not found"
}
set diode_pin ""
foreach pin [$diode getMTerms] {
  if {[$pin getSigType] eq "SIGNAL"} { set diode_pin [$pin getName] }
}

proc add_diode {block diode diode_pin net x y} {
  set name "lane_diode_[incr ::lane_diodes]"
  set cell [odb::dbInst_create $block $diode $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm $diode_pin] connect $net
}

set ::lane_diodes 0
set at_inputs 0
set at_outputs 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne $::env(RFI_PARTITION)} continue
  set lane_box [$lane getBBox]
  foreach pin [$lane getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] ni {SIGNAL CLOCK}} continue

    # Lane input: just outside the lane edge below the pin
    if {[$pin isInputSignal]} {
      set pin_box [$pin getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set y [expr {[$lane_box yMin] - round(($::env(RFI_MACRO_HALO) + 2.0) * $dbu)}]
      add_diode $block $diode $diode_pin $net $x $y
      incr at_inputs
      continue
    }

    # Lane output: at each top gate on the net
    if {![$pin isOutputSignal]} continue
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      if {![$sink isInputSignal] || [[$gate getMaster] isBlock]} continue
      if {[[$gate getMaster] getName] eq $::env(RFI_EDGE_DIODE)} continue
      lassign [$gate getLocation] x y
      add_diode $block $diode $diode_pin $net $x $y
      incr at_outputs
    }
  }
}
if {$at_inputs == 0 || $at_outputs == 0} {
  utl::error FLW 981 "lane edge diodes: $at_inputs at lane inputs, $at_outputs at lane outputs, expected both"
}
utl::info FLW 982 "Lane edge antenna diodes placed: $at_inputs at lane inputs, $at_outputs at top gates."

global_connect
detailed_placement
check_placement -verbose
