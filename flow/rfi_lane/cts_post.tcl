# ----------------------------------------------------------------------------
# cts_post.tcl    Memory clock taps, port budgets and repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Port budgets follow the tree, so the SDC is read again once it is built
set ::clock_tree_built 1
source $::env(RFI_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Band registers
# ----------------------------------------------------------------------------

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}
}

# Registers at a memory's pins, through buffers and inverters
proc band_registers {memory} {
  set found {}
  foreach pin [$memory getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL"} continue
    set frontier [list [list $net [$pin isInputSignal]]]
    for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach entry $frontier {
        lassign $entry net upstream
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $memory} continue
          if {$upstream && ![$other isOutputSignal]} continue
          if {!$upstream && ![$other isInputSignal]} continue
          if {[is_register $inst]} {
            dict set found [$inst getName] $inst
            continue
          }
          set master [[$inst getMaster] getName]
          if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} continue
          foreach far [$inst getITerms] {
            if {$far eq $other || [$far getNet] eq "NULL" || [$far getSigType] ne "SIGNAL"} continue
            if {$upstream && [$far isInputSignal]} { lappend next [list [$far getNet] 1] }
            if {!$upstream && [$far isOutputSignal]} { lappend next [list [$far getNet] 0] }
          }
        }
      }
      set frontier $next
    }
  }
  return [dict values $found]
}

proc clock_arrival {inst} {
  get_property [get_pins [$inst getName]/CLK] arrival_max_rise
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

source $::env(RFI_FLOW)/memory_bands.tcl
set memories [lane_memories $block $::env(SRAM_NAME) $::env(RFI_MEMORY_COUNT)]

# The memories that face each pin band, and the band's extent
set band_gaps [memory_bands $memories [$block getCoreArea]]
set bands [dict map {band entry} $band_gaps { lindex $entry 0 }]

# ----------------------------------------------------------------------------
# Clock sinks far from their tree buffer
# ----------------------------------------------------------------------------

# The tree builder hangs a few registers straight on an upper-level net,
# whose buffer can stand across a memory from them (the prefetch tree has
# upper nets of 600 um). Such a register or clock gate gets a buffer of its
# own at its clock pin. For a gate this delays its whole tree by one stage,
# which the repair below absorbs.
estimate_parasitics -placement
set sink_master [[ord::get_db] findMaster $::env(RFI_CLOCK_SINK_BUFFER)]
if {$sink_master eq "NULL"} {
  utl::error FLW 945 "no cell $::env(RFI_CLOCK_SINK_BUFFER) for clock sinks"
}
set reach [expr {$::env(RFI_CLOCK_SINK_REACH) * $dbu}]
set sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [center [[$driver getInst] getBBox]] driver_x driver_y
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {$pin eq $driver || ![is_register $inst]} continue
    if {[[$pin getMTerm] getName] ne "CLK"} continue
    lassign [center [$inst getBBox]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set slew [get_property [get_pins [$inst getName]/CLK] slew_max]
    if {$distance > $reach || $slew > $::env(RFI_CLOCK_SINK_SLEW)} {
      lappend sinks [list $inst $x $y $distance $slew]
    }
  }
}
set sink_report {}
set index 0
foreach entry $sinks {
  lassign $entry inst x y distance slew
  set net [[$inst findITerm CLK] getNet]
  set buffer [odb::dbInst_create $block $sink_master "clock_sink_buffer_$index"]
  set branch [odb::dbNet_create $block "clock_sink_net_$index"]
  $branch setSigType CLOCK
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { $pin connect $net }
    if {[$pin isOutputSignal]} { $pin connect $branch }
  }
  [$inst findITerm CLK] connect $branch
  lappend sink_report [format "  %-44s %-48s %8.1f um %8.3f ns" [$inst getName] [$net getName] \
    [expr {$distance / double($dbu)}] $slew]
  incr index
}
global_connect
utl::info FLW 946 "Clock sinks given a buffer of their own: [llength $sinks]."

# ----------------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------------

set advance      $::env(RFI_MEMORY_CLOCK_ADVANCE)
set ::stage_master [[ord::get_db] findMaster $::env(RFI_MEMORY_CLOCK_BUFFER)]
set stage_limit  $::env(RFI_MEMORY_CLOCK_LIMIT)
set repeater_master [[ord::get_db] findMaster $::env(RFI_MEMORY_CLOCK_REPEATER)]

proc slow_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e9}
}

proc memory_arrival {pair} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  mean [lmap memory $pair { slow_arrival [$memory getName]/A_CLK }]
}

proc memory_stage {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

proc middle_stage {net name x y} {
  set inserted [insert_buffer -buffer_cell $::env(RFI_MEMORY_CLOCK_BUFFER) -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set inserted [[ord::get_db_block] findInst [get_full_name $inserted]]
  if {$inserted eq "NULL"} {
    utl::error FLW 948 "memory clock stage $name not found after insertion"
  }
  [$inserted findITerm X] getNet
}

# Each band's memories are clocked from the clk port. Repeaters stand at
# most RFI_MEMORY_CLOCK_STEP apart along the route from the port to the
# band's centre, north first and then west, so that the path's delay scales
# with the corner as the tree's does, where one long wire would lose advance
# at the fast corner. A small stage stands beside each memory clock pin, and
# small stages are added at the band's centre until the memories' mean
# arrival at the slow corner is within half a stage of the band registers'
# mean less the advance.
set clock_port [$block findBTerm clk]
set port_net   [$clock_port getNet]
lassign [center [$clock_port getBBox]] port_x port_y
set core [$block getCoreArea]
set port_x [expr {min(max($port_x, [$core xMin] + 2 * $dbu), [$core xMax] - 10 * $dbu)}]
set port_y [expr {min(max($port_y, [$core yMin] + 2 * $dbu), [$core yMax] - 10 * $dbu)}]
set step [expr {$::env(RFI_MEMORY_CLOCK_STEP) * $dbu}]

set routes {}
dict for {band pair} $bands {
  set registers {}
  foreach memory $pair { lappend registers {*}[band_registers $memory] }
  if {[llength $registers] == 0} {
    utl::error FLW 944 "band $band: no registers found at the memory pins"
  }

  set xs {}
  set ys {}
  foreach memory $pair {
    lassign [center [[$memory findITerm A_CLK] getBBox]] pin_x pin_y
    lappend xs $pin_x
    lappend ys $pin_y
  }
  set x [mean $xs]
  set y [mean $ys]

  set rise [expr {abs($y - $port_y)}]
  set length [expr {$rise + abs($x - $port_x)}]
  set count [expr {max(1, int(ceil($length / double($step))))}]
  set chain $port_net
  for {set index 0} {$index < $count} {incr index} {
    set along [expr {$length * $index / double($count)}]
    if {$along <= $rise} {
      set stage_x $port_x
      set stage_y [expr {$port_y + ($y > $port_y ? 1 : -1) * $along}]
    } else {
      set stage_x [expr {$port_x + ($x > $port_x ? 1 : -1) * ($along - $rise)}]
      set stage_y $y
    }
    set chain [memory_stage memory_clock_${band}_route$index $repeater_master $stage_x $stage_y $chain]
  }
  set index 0
  foreach memory $pair {
    set clock_pin [$memory findITerm A_CLK]
    lassign [center [$clock_pin getBBox]] pin_x pin_y
    $clock_pin connect [memory_stage memory_clock_${band}_pin$index $::stage_master $pin_x $pin_y $chain]
    incr index
  }
  dict set routes $band [list $registers $chain $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The band whose route is longest may not reach the planned advance. Every
# band then takes the advance that it reaches, so that they lead alike.
set common $advance
dict for {band route} $routes {
  lassign $route registers
  set pair [dict get $bands $band]
  set first [memory_arrival $pair]
  set band_mean [mean [lmap inst $registers { slow_arrival [$inst getName]/CLK }]]
  dict lappend routes $band $first
  set common [expr {min($common, $band_mean - $first)}]
}

set tap_report {}
dict for {band route} $routes {
  lassign $route registers chain count middle_x middle_y first
  set pair [dict get $bands $band]
  set arrival [memory_arrival $pair]
  set band_mean [mean [lmap inst $registers { slow_arrival [$inst getName]/CLK }]]
  set target [expr {$band_mean - $common}]
  set middle 0
  if {$target - $arrival > 0.02} {
    set before $arrival
    set chain [middle_stage $chain memory_clock_${band}_[incr middle] $middle_x $middle_y]
    set arrival [memory_arrival $pair]
    set stage_delay [expr {max($arrival - $before, 0.02)}]
    set more [expr {min(int(round(($target - $arrival) / $stage_delay)), $stage_limit - $middle)}]
    for {set count_more 0} {$count_more < $more} {incr count_more} {
      set chain [middle_stage $chain memory_clock_${band}_[incr middle] $middle_x $middle_y]
    }
    set arrival [memory_arrival $pair]
    while {$target - $arrival > $stage_delay / 2.0 && $middle < $stage_limit} {
      set chain [middle_stage $chain memory_clock_${band}_[incr middle] $middle_x $middle_y]
      set arrival [memory_arrival $pair]
    }
  }

  # Finer steps come from the size of the pin stages
  set pin_master $::env(RFI_MEMORY_CLOCK_BUFFER)
  foreach candidate $::env(RFI_MEMORY_CLOCK_PIN_BUFFERS) {
    if {abs($arrival - $target) <= 0.02} break
    set previous [[[$block findInst memory_clock_${band}_pin0] getMaster] getName]
    for {set index 0} {$index < [llength $pair]} {incr index} {
      [$block findInst memory_clock_${band}_pin$index] swapMaster [[ord::get_db] findMaster $candidate]
    }
    set trial [memory_arrival $pair]
    if {abs($trial - $target) < abs($arrival - $target)} {
      set arrival $trial
      set pin_master $candidate
    } else {
      for {set index 0} {$index < [llength $pair]} {incr index} {
        [$block findInst memory_clock_${band}_pin$index] swapMaster [[ord::get_db] findMaster $previous]
      }
      set arrival [memory_arrival $pair]
    }
  }
  utl::info FLW 942 [format "Memory clock of band %s: %d repeaters, %d middle stages, pin stages %s, %.3f ns against %.3f ns." \
    $band $count $middle $pin_master $arrival $target]
  dict set tap_report $band [list [llength $registers] $band_mean $target $first [expr {$count + $middle + 1}] $arrival]
}
utl::info FLW 949 [format "Memory clock advance of every band: %.3f ns at the slow corner." $common]

# The ECO balances the bands again on the routed lane
set band_file [open $::env(RESULTS_DIR)/4_cts_bands.txt w]
dict for {band route} $routes {
  puts $band_file "$band [lmap inst [lindex $route 0] { $inst getName }]"
}
close $band_file
global_connect

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(RFI_FLOW)/rfi_lane/spares.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

proc latency_at {inst corner} {
  set pin [get_pins [$inst getName]/CLK]
  set vertex [lindex [$pin vertices] 0]
  expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk $corner] * 1e9}
}

# The path iterators read the arrivals of the last full search
sta::worst_slack_cmd max

set report [open $::env(REPORTS_DIR)/4_cts_lane.rpt w]
puts $report "Clock tree of [$block getName] after repair, placement parasitics"
puts $report ""

# Port registers: the first and last register of every port path
set port_registers {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL" || [$port getName] eq "clk"} continue
  set net [$port getNet]
  set frontier [list $net]
  for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[$port getIoType] eq "INPUT" && ![$pin isInputSignal]} continue
        if {[$port getIoType] eq "OUTPUT" && ![$pin isOutputSignal]} continue
        if {[is_register $inst]} {
          dict set port_registers [$inst getName] $inst
          continue
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
        foreach far [$inst getITerms] {
          if {[$far getNet] eq "NULL" || [$far getSigType] ne "SIGNAL" || $far eq $pin} continue
          if {[$port getIoType] eq "INPUT" && [$far isOutputSignal]} { lappend next [$far getNet] }
          if {[$port getIoType] eq "OUTPUT" && [$far isInputSignal]} { lappend next [$far getNet] }
        }
      }
    }
    set frontier $next
  }
}
set port_registers [dict values $port_registers]

puts $report [format "%-34s %10s %10s %10s %10s" "port registers ([llength $port_registers])" "mean (ns)" "min (ns)" "max (ns)" "skew (ns)"]
foreach corner {slow fast} {
  set values [lmap inst $port_registers { latency_at $inst $corner }]
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $report [format "  %-32s %10.3f %10.3f %10.3f %10.3f" $corner [mean $values] $low $high [expr {$high - $low}]]
}
puts $report ""

puts $report [format "%-6s %-10s %12s %12s %16s %8s %12s" band registers "mean (ns)" "target (ns)" "route (ns)" stages "memory (ns)"]
dict for {band entry} $tap_report {
  lassign $entry count band_mean target first stages arrival
  puts $report [format "%-6s %-10d %12.3f %12.3f %16.3f %8d %12.3f" $band $count $band_mean $target $first $stages $arrival]
}
puts $report ""

puts $report [format "%-40s %12s %12s %12s %12s" "memory clock" "slow (ns)" "band slow" "fast (ns)" "band fast"]
dict for {band pair} $bands {
  set registers {}
  foreach memory $pair { lappend registers {*}[band_registers $memory] }
  foreach memory $pair {
    set vertex [lindex [[get_pins [$memory getName]/A_CLK] vertices] 0]
    set arrivals [dict get [::clock_arrival::at_vertex $vertex rise] clk]
    puts $report [format "%-40s %12.3f %12.3f %12.3f %12.3f" [$memory getName] \
      [expr {[dict get $arrivals slow] * 1e9}] [mean [lmap inst $registers { latency_at $inst slow }]] \
      [expr {[dict get $arrivals fast] * 1e9}] [mean [lmap inst $registers { latency_at $inst fast }]]]
  }
}
puts $report ""

puts $report "clock sinks given a buffer of their own ([llength $sink_report]), placement estimate before the buffer"
foreach line $sink_report { puts $report $line }
puts $report ""

# ----------------------------------------------------------------------------
# Memory input hold
# ----------------------------------------------------------------------------

set pin_report [open $::env(REPORTS_DIR)/4_cts_memory_hold.rpt w]
puts $pin_report [format "%-56s %10s %10s" "memory input" "slow (ns)" "fast (ns)"]
set worst [dict create slow 1e9 fast 1e9]
set timed 0
foreach memory $memories {
  foreach pin [$memory getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getMTerm] getName] eq "A_CLK"} continue
    set sta_pin [get_pins [$memory getName]/[[$pin getMTerm] getName]]
    set slacks {}
    foreach corner {slow fast} {
      set path [find_timing_paths -to $sta_pin -path_delay min -corner $corner]
      if {[llength $path] == 0} {
        lappend slacks ""
        continue
      }
      set slack [get_property $path slack]
      lappend slacks $slack
      if {$slack < [dict get $worst $corner]} { dict set worst $corner $slack }
    }
    if {[lindex $slacks 0] eq ""} continue
    incr timed
    puts $pin_report [format "%-56s %10.3f %10.3f" [get_full_name $sta_pin] {*}$slacks]
  }
}
close $pin_report
puts $report [format "memory inputs timed %d, worst hold slow %.3f ns, fast %.3f ns" $timed [dict get $worst slow] [dict get $worst fast]]

# Hold cells in the bands, between the facing memory edges
set hold_cells [dict map {band entry} $band_gaps { expr 0 }]
set band_boxes {}
dict for {band entry} $band_gaps {
  lassign $entry pair low high
  dict set band_boxes $band [list [[lindex $pair 0] getBBox] $low $high]
}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set box [$inst getBBox]
  dict for {band entry} $band_boxes {
    lassign $entry memory_box low high
    if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMin] <= [$memory_box xMax] + 20 * $dbu} {
      dict incr hold_cells $band
    }
  }
}
puts $report "hold cells in [join [lmap {band count} $hold_cells { format {band %s %d} $band $count }] {, }]"
puts $report ""

source $::env(RFI_FLOW)/stage_timing.tcl
stage_timing $report "after clock tree and repair"
close $report
