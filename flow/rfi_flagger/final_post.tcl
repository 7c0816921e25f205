# ----------------------------------------------------------------------------
# final_post.tcl    Lane supply vias and routed timing by corner
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Lane supply pins
# ----------------------------------------------------------------------------

# Every TopMetal1 shape of a lane's VDD and VSS pins must hold at least one
# via of its own net down from the strip's TopMetal2.
proc placed_box {inst box} {
  set outline [$inst getBBox]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  switch [$inst getOrient] {
    R0    { return [list [expr {[$outline xMin] + $x0}] [expr {[$outline yMin] + $y0}] [expr {[$outline xMin] + $x1}] [expr {[$outline yMin] + $y1}]] }
    MY    { return [list [expr {[$outline xMax] - $x1}] [expr {[$outline yMin] + $y0}] [expr {[$outline xMax] - $x0}] [expr {[$outline yMin] + $y1}]] }
    MX    { return [list [expr {[$outline xMin] + $x0}] [expr {[$outline yMax] - $y1}] [expr {[$outline xMin] + $x1}] [expr {[$outline yMax] - $y0}]] }
    R180  { return [list [expr {[$outline xMax] - $x1}] [expr {[$outline yMax] - $y1}] [expr {[$outline xMax] - $x0}] [expr {[$outline yMax] - $y0}]] }
    default { utl::error FLW 990 "[$inst getName]: orientation [$inst getOrient] not handled" }
  }
}

proc supply_vias {net layer} {
  set vias {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getBlockVia] }
      if {[[$via getBottomLayer] getName] ne $layer} continue
      lappend vias [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $vias
}

set supply_report [open $::env(REPORTS_DIR)/6_final_lane_supply.rpt w]
puts $supply_report [format "%-10s %-6s %8s %8s %8s" lane net shapes joined vias]
set lanes 0
set open_shapes 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { utl::error FLW 991 "supply net $net_name not found" }
  dict set vias $net_name [supply_vias $net TopMetal1]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(RFI_PARTITION)} continue
  incr lanes
  foreach net_name {VDD VSS} {
    set pin [$inst findITerm $net_name]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $net_name} {
      utl::error FLW 992 "[$inst getName]/$net_name is not on the net $net_name"
    }
    set shapes 0
    set joined 0
    set count 0
    foreach mpin [[$pin getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        incr shapes
        lassign [placed_box $inst $box] x0 y0 x1 y1
        set inside 0
        foreach via [dict get $vias $net_name] {
          lassign $via vx0 vy0 vx1 vy1
          if {$vx0 >= $x0 && $vx1 <= $x1 && $vy0 >= $y0 && $vy1 <= $y1} { incr inside }
        }
        if {$inside > 0} { incr joined }
        incr count $inside
      }
    }
    puts $supply_report [format "%-10s %-6s %8d %8d %8d" [$inst getName] $net_name $shapes $joined $count]
    if {$shapes == 0} {
      utl::error FLW 993 "[$inst getName]/$net_name has no TopMetal1 pin shape"
    }
    incr open_shapes [expr {$shapes - $joined}]
  }
}
close $supply_report
if {$lanes != 4} {
  utl::error FLW 994 "expected 4 lanes of $::env(RFI_PARTITION), found $lanes"
}
if {$open_shapes > 0} {
  utl::error FLW 995 "$open_shapes lane supply pin shapes have no via from the strip grid"
}
utl::info FLW 996 "Lane supply pins joined to the strip grid on all $lanes lanes."

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

source $::env(RFI_FLOW)/stage_timing.tcl
set report [open $::env(REPORTS_DIR)/6_final_top.rpt w]
stage_timing $report "after detailed route, extracted parasitics"
close $report
