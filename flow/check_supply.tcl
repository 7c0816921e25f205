# ----------------------------------------------------------------------------
# check_supply.tcl    Stop on an unconnected supply pin or grid
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set open_pins 0

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$open_pins < 20} {
        puts "ERROR: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr open_pins
    }
  }
}
if {$open_pins} {
  utl::error FLW 951 "$open_pins supply pins unconnected"
}

# Cells are placed only in the next stage, so the grid itself is checked here
# and again once every cell is placed.
set placed [expr {[info exists ::env(RFI_CELLS_PLACED)] && $::env(RFI_CELLS_PLACED)}]
foreach net_name {VDD VSS} {
  if {[$block findNet $net_name] eq "NULL"} {
    utl::error FLW 952 "no $net_name net"
  }
  if {$placed} {
    check_power_grid -net $net_name
  } else {
    check_power_grid -net $net_name -floorplanning
  }
}
puts "Supply connections clean"
