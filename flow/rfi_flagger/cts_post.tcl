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
# Register tap delays
# ----------------------------------------------------------------------------

# The trunk clocks the four lane pins together. Each register tap is then
# delayed by a chain of buffers, so that its registers' mean arrival at the
# slow corner meets the lanes' latest register (pin plus the view's
# max_clock_tree_path).
proc slow_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e9}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Sink pins below a net, through the tree's buffers and inverters
proc tree_sinks {net} {
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          # The tree's dummy loads drive nothing
          set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } else {
          lappend sinks [$inst getName]/[[$pin getMTerm] getName]
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

proc tap_mean {sinks} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  mean [lmap pin $sinks { slow_arrival $pin }]
}

# A buffer between the chain's end and the tree; returns the tree's new net.
# Stage n stands in a block of RFI_TAP_DELAY_COLUMNS columns beside the tap:
# 30 stages at one point overflowed the global route's cell there
# (make-signoff-4).
proc delay_stage {net name x y index} {
  set columns $::env(RFI_TAP_DELAY_COLUMNS)
  set x [expr {$x + 5.0 * ($index % $columns)}]
  set y [expr {$y + 3.78 * ($index / $columns)}]
  set inserted [insert_buffer -buffer_cell $::env(RFI_TAP_DELAY_BUFFER) -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set inserted [[ord::get_db_block] findInst [get_full_name $inserted]]
  if {$inserted eq "NULL"} {
    utl::error FLW 986 "delay buffer $name not found after insertion"
  }
  [$inserted findITerm X] getNet
}

set dbu [$block getDbUnitsPerMicron]
sta::worst_slack_cmd max
set lane_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(RFI_PARTITION)} { lappend lane_names [$inst getName] }
}
set lane_names [lsort -dictionary $lane_names]
set lane_pin_mean [mean [lmap lane $lane_names { slow_arrival $lane/clk }]]
set target [expr {$lane_pin_mean + [dict get $::lane_insertion slow max]}]

set tap_delays {}
dict for {node entry} $::rfi_register_taps {
  lassign $entry buffer_name net_name
  set buffer [$block findInst $buffer_name]
  set net [$block findNet $net_name]
  set sinks [tree_sinks $net]
  set x [expr {[[$buffer getBBox] xMin] / double($dbu)}]
  set y [expr {[[$buffer getBBox] yMin] / double($dbu)}]
  set before [tap_mean $sinks]
  set arrival $before
  set stages 0

  # One stage gives its delay, the rest are added at once, then one at a
  # time while still more than half a stage early
  if {$target - $arrival > 0.0} {
    set net [delay_stage $net ${buffer_name}_delay_[incr stages] $x $y $stages]
    set arrival [tap_mean $sinks]
    set stage_delay [expr {max($arrival - $before, 0.01)}]
    set more [expr {min(int(round(($target - $arrival) / $stage_delay)), $::env(RFI_TAP_DELAY_LIMIT) - 1)}]
    for {set index 0} {$index < $more} {incr index} {
      set net [delay_stage $net ${buffer_name}_delay_[incr stages] $x $y $stages]
    }
    set arrival [tap_mean $sinks]
    while {$target - $arrival > $stage_delay / 2.0 && $stages < $::env(RFI_TAP_DELAY_LIMIT)} {
      set net [delay_stage $net ${buffer_name}_delay_[incr stages] $x $y $stages]
      set arrival [tap_mean $sinks]
    }
  }
  dict set tap_delays $node [list [llength $sinks] $before $stages $arrival]
  utl::info FLW 987 [format "Register tap %s: %d sinks, %.3f ns, %d delay stages, %.3f ns against %.3f ns." \
    $node [llength $sinks] $before $stages $arrival $target]
}
detailed_placement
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

# Every register of clk, the basis of the port budgets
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
foreach corner {slow fast} {
  set values [dict get $spread $corner]
  puts $report [format "  %-19s %10.3f skew between the lane pins, %s" "" \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] $corner]
}
puts $report ""
puts $report [format "Register taps (slow, target %.3f ns: lane pins %.3f ns plus the lanes' latest register)" \
  $target $lane_pin_mean]
puts $report [format "  %-10s %8s %14s %8s %14s" tap sinks "before (ns)" stages "after (ns)"]
dict for {node entry} $tap_delays {
  lassign $entry sinks before stages after
  puts $report [format "  %-10s %8d %14.3f %8d %14.3f" $node $sinks $before $stages $after]
}
puts $report ""

source $::env(RFI_FLOW)/stage_timing.tcl
stage_timing $report "after clock tree and repair"
close $report
