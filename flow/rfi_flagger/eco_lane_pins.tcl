# ----------------------------------------------------------------------------
# eco_lane_pins.tcl    Lane clock pin balance on the routed strip
# ----------------------------------------------------------------------------

# Routing breaks part of the trunk's symmetry, because the root segment and
# the west branches share the band, so the lane pins arrive up to 0.12 ns
# apart at slow (top-route-7). The buffer under each early pin is resized to
# the master among RFI_LANE_PIN_BUFFERS that brings its pin closest to the
# latest one. The cells keep their places, so only the short nets at the
# buffer are routed again.
set block [ord::get_db_block]

set lanes [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(RFI_PARTITION)} continue
  $inst getName
}]]
if {[llength $lanes] != 4} {
  utl::error FLW 998 "lane pin balance: expected 4 lanes, found [llength $lanes]"
}

proc pin_arrival {lane} {
  get_property [get_pins $lane/clk] arrival_max_rise
}

set arrivals [lmap lane $lanes { pin_arrival $lane }]
set latest [tcl::mathfunc::max {*}$arrivals]
utl::info FLW 999 [format "Lane clock pins before balance: %s ns." \
  [join [lmap value $arrivals { format %.3f $value }] ", "]]

foreach lane $lanes {
  set driver [[[$block findInst $lane] findITerm clk] getNet]
  set buffer [[$driver getFirstOutput] getInst]
  set best [[$buffer getMaster] getName]
  set best_gap [expr {abs($latest - [pin_arrival $lane])}]
  foreach name $::env(RFI_LANE_PIN_BUFFERS) {
    $buffer swapMaster [[ord::get_db] findMaster $name]
    set gap [expr {abs($latest - [pin_arrival $lane])}]
    if {$gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  foreach pin [$buffer getITerms] {
    if {[$pin getNet] ne "NULL" && [$pin getSigType] eq "SIGNAL"} {
      lappend ::rfi_edited_clock_nets [[$pin getNet] getName]
    }
  }
}

set arrivals [lmap lane $lanes { pin_arrival $lane }]
utl::info FLW 999 [format "Lane clock pins after balance: %s ns, spread %.3f ns." \
  [join [lmap value $arrivals { format %.3f $value }] ", "] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
