# ----------------------------------------------------------------------------
# cts_post.tcl    Port budgets, repair and the clock report
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# Port budgets follow the tree, so the SDC is read again once it is built
set ::clock_tree_built 1
source $::env(RFI_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Lane clock taps
# ----------------------------------------------------------------------------

# The tree builder delays the register tree by the lanes' insertion delay,
# but its macro tree clocks the near lanes about 0.5 ns before the far ones.
# A lane pin that is off is moved to a buffer on the tap of the clk tree
# nearby that brings it closest. The lane's latest register, at the pin plus
# the view's max_clock_tree_path, is aimed at the mean of the top's.
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc slow_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e9}
}

# Buffers left without a load once their lane is moved
proc prune_branch {block net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} { return }
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} { return }
    set upstream "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} { set upstream [$pin getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set dbu        [$block getDbUnitsPerMicron]
set tap_master [[ord::get_db] findMaster $::env(RFI_LANE_CLOCK_BUFFER)]
set reach      [expr {round($::env(RFI_LANE_TAP_REACH) * $dbu)}]
set tolerance  $::env(RFI_LANE_CLOCK_TOLERANCE)

sta::worst_slack_cmd max
lassign [::clock_arrival::measure clk] - - register_means
set register_slow [expr {[dict get $register_means slow] * 1e9}]
set target [expr {$register_slow - [dict get $::lane_insertion slow max]}]

# Taps: outputs of the clk tree's buffers
set taps {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        lappend taps [list [$inst getName] [$output getNet] {*}[center [$inst getBBox]]]
        lappend next [$output getNet]
      }
    }
  }
  set frontier $next
}

set trims {}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne $::env(RFI_PARTITION)} continue
  set name [$lane getName]
  set clock_pin [$lane findITerm clk]
  set before [slow_arrival $name/clk]
  if {abs($target - $before) <= $tolerance} {
    dict set trims $name [list $before $before "tree"]
    continue
  }

  # Candidates near the pin that arrive within 1 ns before the target, the
  # latest first
  lassign [center [$clock_pin getBBox]] pin_x pin_y
  set candidates {}
  foreach tap $taps {
    lassign $tap tap_name tap_net tap_x tap_y
    if {abs($tap_x - $pin_x) + abs($tap_y - $pin_y) > $reach} continue
    set arrival [slow_arrival $tap_name/X]
    if {$arrival >= $target || $arrival < $target - 1.0} continue
    lappend candidates [list $arrival $tap_name $tap_net]
  }
  set candidates [lrange [lsort -real -decreasing -index 0 $candidates] 0 7]

  set old_net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $tap_master "lane_clock_$name"]
  set branch [odb::dbNet_create $block "clk_lane_$name"]
  $branch setSigType CLOCK
  $buffer setLocation $pin_x [expr {[[$lane getBBox] yMin] - round(($::env(RFI_MACRO_HALO) + 4.0) * $dbu)}]
  $buffer setPlacementStatus PLACED
  set input ""
  foreach pin [$buffer getITerms] {
    if {[$pin isOutputSignal]} { $pin connect $branch }
    if {[$pin isInputSignal] && [$pin getSigType] eq "SIGNAL"} { set input $pin }
  }
  $clock_pin disconnect
  $clock_pin connect $branch

  set best ""
  set best_cost [expr {abs($target - $before)}]
  foreach candidate $candidates {
    lassign $candidate - tap_name tap_net
    $input connect $tap_net
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [slow_arrival $name/clk]
    if {abs($target - $arrival) < $best_cost} {
      set best_cost [expr {abs($target - $arrival)}]
      set best [list $tap_name $tap_net $arrival]
    }
    $input disconnect
  }

  # Left on the tree when no tap comes closer
  if {$best eq ""} {
    $clock_pin disconnect
    $clock_pin connect $old_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
    utl::warn FLW 978 [format "%s: no tap within reach comes closer to %.3f ns than %.3f ns" $name $target $before]
    dict set trims $name [list $before $before "tree"]
    continue
  }
  lassign $best tap_name tap_net arrival
  $input connect $tap_net
  prune_branch $block $old_net
  dict set trims $name [list $before $arrival $tap_name]
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at both corners
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# {clock {corner ns}} at a pin, midway between early and late
proc arrivals_at {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    dict for {corner time} $corners { dict set found $clock $corner [expr {$time * 1e9}] }
  }
  return $found
}

# The path iterators read the arrivals of the last full search
sta::worst_slack_cmd max

# Port registers: the first and last register of every port path, through
# buffers and inverters
set clock_ports {clk reg_clk}
set port_registers {}
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL" || [$port getName] in $clock_ports} continue
  set input [expr {[$port getIoType] eq "INPUT"}]
  set frontier [list [$port getNet]]
  for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {$input && ![$pin isInputSignal]} continue
        if {!$input && ![$pin isOutputSignal]} continue
        if {[is_register $inst]} {
          dict set port_registers [$inst getName] $inst
          continue
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} continue
        foreach far [$inst getITerms] {
          if {$far eq $pin || [$far getNet] eq "NULL" || [$far getSigType] ne "SIGNAL"} continue
          if {$input && [$far isOutputSignal]} { lappend next [$far getNet] }
          if {!$input && [$far isInputSignal]} { lappend next [$far getNet] }
        }
      }
    }
    set frontier $next
  }
}
if {[dict size $port_registers] == 0} {
  utl::error FLW 975 "no port registers found"
}

# Latencies by clock and corner
set latencies {}
dict for {name inst} $port_registers {
  dict for {clock corners} [arrivals_at $name/CLK] {
    dict for {corner value} $corners { dict lappend latencies "$clock $corner" $value }
  }
}

set report [open $::env(REPORTS_DIR)/4_cts_top.rpt w]
puts $report "Clock tree of [$block getName] after repair, placement parasitics"
puts $report ""
puts $report "Port registers"
puts $report [format "  %-10s %-8s %8s %10s %10s %10s %10s" clock corner count "mean (ns)" "min (ns)" "max (ns)" "skew (ns)"]
foreach clock $clock_ports {
  if {![dict exists $latencies "$clock slow"]} {
    utl::error FLW 976 "no port register is clocked by $clock"
  }
  foreach corner {slow fast} {
    set values [dict get $latencies "$clock $corner"]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "  %-10s %-8s %8d %10.3f %10.3f %10.3f %10.3f" $clock $corner [llength $values] \
      [mean $values] $low $high [expr {$high - $low}]]
  }
}

# Every register of clk, the basis of the port budgets and of the lane taps
lassign [::clock_arrival::measure clk] - register_pins register_means
foreach corner {slow fast} {
  set values {}
  dict for {pin corners} $register_pins { lappend values [expr {[dict get $corners $corner] * 1e9}] }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $report [format "  %-10s %-8s %8d %10.3f %10.3f %10.3f %10.3f" "clk, all" $corner [llength $values] \
    [mean $values] $low $high [expr {$high - $low}]]
}
puts $report ""

# Lane clock pins, with the lane's own tree from its views. The offset is
# that of the lane's latest register against the mean of all the top's.
puts $report "Lane clock pins"
puts $report [format "  %-10s %-8s %10s %14s %14s %12s" lane corner "pin (ns)" "tree min (ns)" "tree max (ns)" "offset (ns)"]
set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(RFI_PARTITION)} { lappend lane_pins [$inst getName] }
}
set spread {}
foreach lane [lsort -dictionary $lane_pins] {
  set arrivals [arrivals_at $lane/clk]
  if {![dict exists $arrivals clk]} {
    utl::error FLW 977 "$lane/clk has no clk arrival"
  }
  foreach corner {slow fast} {
    set pin_arrival [dict get $arrivals clk $corner]
    set tree_min [expr {$pin_arrival + [dict get $::lane_insertion $corner min]}]
    set tree_max [expr {$pin_arrival + [dict get $::lane_insertion $corner max]}]
    dict lappend spread $corner $pin_arrival
    puts $report [format "  %-10s %-8s %10.3f %14.3f %14.3f %12.3f" $lane $corner $pin_arrival $tree_min $tree_max \
      [expr {$tree_max - [dict get $register_means $corner] * 1e9}]]
  }
}
puts $report ""
puts $report [format "  %-10s %16s %16s  %s" lane "before (ns)" "after (ns)" [format "tap (slow, target %.3f ns)" $target]]
dict for {lane entry} $trims {
  lassign $entry before after tap
  puts $report [format "  %-10s %16.3f %16.3f  %s" $lane $before $after $tap]
}
foreach corner {slow fast} {
  set values [dict get $spread $corner]
  puts $report [format "  %-19s %10.3f skew between the lane pins, %s" "" \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $corner]
}
puts $report ""

source $::env(RFI_FLOW)/stage_timing.tcl
stage_timing $report "after clock tree and repair"
close $report
