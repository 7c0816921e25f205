# ----------------------------------------------------------------------------
# cts_pre.tcl    Lane insertion, port repeaters and the clock trunk
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Lane clock pins on the clk port's net
set clock_net [[$block findBTerm clk] getNet]
set lanes 0
set ::lane_insertion {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(RFI_PARTITION)} continue
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $clock_net} {
    utl::error FLW 970 "[$inst getName]/clk is not on the clk port's net before the clock tree"
  }
  incr lanes
}
if {$lanes != 4} {
  utl::error FLW 971 "expected 4 lanes of $::env(RFI_PARTITION), found $lanes"
}

# Insertion delay in the lane views
# The tree builder balances a lane's clock pin against the top's registers
# by the clock tree path arcs of its Liberty. A view without them would leave
# the lanes' registers a whole lane tree late, so the stage stops here.
foreach corner {SLOW FAST} {
  set view ""
  foreach library $::env(ADDITIONAL_${corner}_LIBS) {
    if {[file tail $library] eq "$::env(RFI_PARTITION)_[string tolower $corner].lib"} { set view $library }
  }
  if {$view eq "" || ![file exists $view]} {
    utl::error FLW 972 "no $::env(RFI_PARTITION) view for the [string tolower $corner] corner in ADDITIONAL_${corner}_LIBS"
  }
  set source [open $view]
  set text [read $source]
  close $source
  foreach type {min max} {
    set pattern [string map [list TYPE $type] {timing_type\s*:\s*TYPE_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 973 "[file tail $view]: no ${type}_clock_tree_path arc on the clock pin"
    }
    dict set ::lane_insertion [string tolower $corner] $type $value
    utl::info FLW 974 [format "Lane insertion delay, %s corner, %s: %.3f ns." [string tolower $corner] $type $value]
  }
}

# ----------------------------------------------------------------------------
# Repeaters on long port routes
# ----------------------------------------------------------------------------

# Repair leaves the net between a port and its port buffer alone, and the
# placer pulls that buffer towards the logic. The scan outputs of u_lane3 and
# the register port then reach the west pins over several millimetres of
# thin metal (3 ns and a 5.6 ns slew). Each port buffer is moved to its pin,
# and the route behind it gets a repeater every RFI_PORT_REPEATER_STEP.
set dbu     [$block getDbUnitsPerMicron]
set step    $::env(RFI_PORT_REPEATER_STEP)
set repeater $::env(RFI_PORT_REPEATER)

proc box_center {box dbu} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return "NULL"
}

proc net_loads_center {net dbu} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    lassign [box_center [$pin getBBox] $dbu] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} { return {} }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Buffers from (x0 y0) towards (x1 y1) on net, the first beside the driver
proc repeat_route {net x0 y0 x1 y1 step repeater name} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / $step)}]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set inserted [insert_buffer -buffer_cell $repeater -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name ${name}_$index -net_name ${name}_net_$index]
    set inserted [[ord::get_db_block] findInst [get_full_name $inserted]]
    if {$inserted eq "NULL"} {
      utl::error FLW 978 "repeater ${name}_$index not found after insertion"
    }
    set net [[$inserted findITerm X] getNet]
  }
  return $count
}

set repeated_ports 0
set repeaters 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL" || [$port getName] in {clk reg_clk}} continue
  set port_net [$port getNet]
  if {$port_net eq "NULL"} continue
  lassign [box_center [$port getBBox] $dbu] port_x port_y

  # The port buffer: the driver of an output port, the load of an input
  if {[$port getIoType] eq "OUTPUT"} {
    set buffer_pin [net_driver $port_net]
  } else {
    set buffer_pin "NULL"
    foreach pin [$port_net getITerms] { if {[$pin isInputSignal]} { set buffer_pin $pin } }
  }
  if {$buffer_pin eq "NULL"} continue
  set buffer [$buffer_pin getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [llength [$port_net getITerms]] != 1} continue
  lassign [box_center [$buffer getBBox] $dbu] buffer_x buffer_y
  if {abs($buffer_x - $port_x) + abs($buffer_y - $port_y) < $step} continue

  # Port buffer beside its pin, inside the core
  set core [$block getCoreArea]
  set x [expr {min(max($port_x, [$core xMin] / double($dbu) + 2.0), [$core xMax] / double($dbu) - 10.0)}]
  set y [expr {min(max($port_y, [$core yMin] / double($dbu) + 2.0), [$core yMax] / double($dbu) - 10.0)}]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]

  # The route behind it: from the far driver for an output, towards the
  # loads for an input
  set name "port_repeater_[$port getName]"
  regsub -all {[\[\]]} $name "_" name
  if {[$port getIoType] eq "OUTPUT"} {
    set far_net [$buffer_pin getNet]
    foreach pin [$buffer getITerms] { if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set far_net [$pin getNet] } }
    set driver [net_driver $far_net]
    if {$driver eq "NULL"} continue
    lassign [box_center [$driver getBBox] $dbu] far_x far_y
    incr repeaters [repeat_route $far_net $far_x $far_y $x $y $step $repeater $name]
  } else {
    set far_net [[$buffer findITerm X] getNet]
    set center [net_loads_center $far_net $dbu]
    if {$center eq ""} continue
    lassign $center far_x far_y
    incr repeaters [repeat_route $far_net $x $y $far_x $far_y $step $repeater $name]
  }
  incr repeated_ports
}
utl::info FLW 979 "Port buffers moved to their pins: $repeated_ports, repeaters added: $repeaters."

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

source $::env(RFI_FLOW)/rfi_flagger/cts_trunk.tcl
detailed_placement
