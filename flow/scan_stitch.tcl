# ----------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains stitched by placement
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Netlist queries, regions and order
# ----------------------------------------------------------------------------

namespace eval scan_stitch {

  proc scan_flop {inst} {
    set master [$inst getMaster]
    if {![string match sg13g2_sdf* [$master getName]]} { return 0 }
    foreach pin {CLK SCD SCE Q} {
      if {[$master findMTerm $pin] eq "NULL"} { return 0 }
    }
    return 1
  }

  # Driver of a net as {port NAME}, {pin ITERM} or {}
  proc net_driver {net} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [list pin $iterm] }
    }
    return {}
  }

  # Source of a net behind any buffers, as PORT or INSTANCE/PIN
  proc net_source {net} {
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
      lassign [net_driver $net] kind driver
      if {$kind eq "port"} { return $driver }
      if {$kind ne "pin"} { return "" }
      set inst [$driver getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return "[$inst getName]/[[$driver getMTerm] getName]"
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }

  # Clock domain (a port) and branch (the first clock gate, else the port) of
  # a clock pin
  proc clock_of {iterm} {
    set branch ""
    set net [$iterm getNet]
    for {set hops 0} {$hops < 64 && $net ne "NULL"} {incr hops} {
      lassign [net_driver $net] kind driver
      if {$kind eq "port"} {
        return [list $driver [expr {$branch eq "" ? $driver : $branch}]]
      }
      if {$kind ne "pin"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_*lgcp_* $master]} {
        if {$branch eq ""} { set branch [$inst getName] }
        set net [[$inst findITerm CLK] getNet]
      } elseif {[string match sg13g2_buf_* $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        break
      }
    }
    utl::error FLW 841 "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] does not reach a clock port through buffers and clock gates"
  }

  proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # Points {id x y weight} are cut into regions of the given sizes, each cut
  # across the longer side. A point of weight above 1 (a whole segment of
  # another clock) is never split, and fills in out of order if it overflows.
  proc split_regions {points sizes} {
    if {[llength $sizes] == 1} {
      return [list [lmap point $points {lindex $point 0}]]
    }
    set half   [expr {[llength $sizes] / 2}]
    set wanted [tcl::mathop::+ {*}[lrange $sizes 0 $half-1]]

    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]

    set lower {}
    set upper {}
    foreach point [lsort -integer -index $axis $points] {
      set weight [lindex $point 3]
      if {$weight <= $wanted} {
        lappend lower $point
        incr wanted -$weight
      } else {
        lappend upper $point
      }
    }
    if {$wanted != 0} {
      utl::error FLW 842 "regions of [join $sizes /] cannot be cut from [llength $points] points"
    }
    concat [split_regions $lower [lrange $sizes 0 $half-1]] \
           [split_regions $upper [lrange $sizes $half end]]
  }

  # Order of the nodes {x y branch} from head to tail: nearest neighbour, then
  # 2-opt over each node's closest candidates. A link costs its length, plus
  # the penalty where the clock branch changes. An empty branch matches any.
  proc chain_order {head tail nodes branch_penalty} {
    set all   [list $head {*}$nodes $tail]
    set count [llength $all]
    set last  [expr {$count - 1}]

    set cost {}
    foreach a $all {
      lassign $a ax ay ab
      set row {}
      foreach b $all {
        lassign $b bx by bb
        set link [expr {abs($ax - $bx) + abs($ay - $by)}]
        if {$ab ne "" && $bb ne "" && $ab ne $bb} { incr link $branch_penalty }
        lappend row $link
      }
      lappend cost $row
    }

    # Nearest neighbour
    set order [list 0]
    set open {}
    for {set node 1} {$node < $last} {incr node} { lappend open $node }
    set current 0
    while {[llength $open]} {
      set row [lindex $cost $current]
      set best_index 0
      set best [lindex $row [lindex $open 0]]
      set index 0
      foreach node $open {
        if {[lindex $row $node] < $best} {
          set best [lindex $row $node]
          set best_index $index
        }
        incr index
      }
      set current [lindex $open $best_index]
      lappend order $current
      set open [lreplace $open $best_index $best_index]
    }
    lappend order $last

    # Candidates for 2-opt
    set candidates {}
    for {set a 0} {$a < $count} {incr a} {
      set near {}
      foreach b [lsort -integer -indices [lindex $cost $a]] {
        if {$b == $a || $b == 0 || $b == $last} continue
        lappend near $b
        if {[llength $near] == 16} break
      }
      lappend candidates $near
    }
    set position [lrepeat $count 0]
    for {set index 0} {$index < $count} {incr index} {
      lset position [lindex $order $index] $index
    }

    # 2-opt with both ends fixed
    set improved 1
    for {set pass 0} {$improved && $pass < 200} {incr pass} {
      set improved 0
      for {set i 0} {$i < $last} {incr i} {
        foreach near [lindex $candidates [lindex $order $i]] {
          set j [lindex $position $near]
          set low  [expr {min($i, $j)}]
          set high [expr {max($i, $j)}]
          if {$high - $low < 2} continue
          set p [lindex $order $low]
          set q [lindex $order $low+1]
          set r [lindex $order $high]
          set s [lindex $order $high+1]
          set gain [expr {[lindex $cost $p $q] + [lindex $cost $r $s]
                          - [lindex $cost $p $r] - [lindex $cost $q $s]}]
          if {$gain <= 0} continue
          set order [lreplace $order $low+1 $high {*}[lreverse [lrange $order $low+1 $high]]]
          for {set index [expr {$low + 1}]} {$index <= $high} {incr index} {
            lset position [lindex $order $index] $index
          }
          set improved 1
          break
        }
      }
    }

    lmap node [lrange $order 1 end-1] { expr {$node - 1} }
  }

  proc stitch_order {head tail insts branch branch_penalty} {
    set nodes [lmap inst $insts { list {*}[centre [$inst getBBox]] [dict get $branch $inst] }]
    lmap node [chain_order $head $tail $nodes $branch_penalty] { lindex $insts $node }
  }

  proc middle {insts} {
    set xs [lmap inst $insts { lindex [centre [$inst getBBox]] 0 }]
    set ys [lmap inst $insts { lindex [centre [$inst getBBox]] 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }

}

# ----------------------------------------------------------------------------
# Design and settings
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set db     [ord::get_db]
set level  $::env(DESIGN_NAME)
set strip  [info exists ::env(RFI_PARTITION)]
set micron [$block getDbUnitsPerMicron]
set chains $::env(RFI_SCAN_CHAINS)

for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {}
if {$chains < 1 || $chains != $index} {
  utl::error FLW 843 "RFI_SCAN_CHAINS = $chains, but $level has $index scan inputs"
}
for {set index 0} {$index < $chains} {incr index} {
  if {[$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
    utl::error FLW 843 "$level has no port scan_out\[$index\]"
  }
}

# A change of clock branch costs as much as 300 um of chain wire. Gated and
# free flip-flops lie interleaved, and at a lower cost the chains hop between
# branches, each hop a hold path across the skew of two subtrees.
set branch_penalty [expr {300 * $micron}]

# ----------------------------------------------------------------------------
# Scan flip-flops and their clocks
# ----------------------------------------------------------------------------

set flops {}
set plain {}
foreach inst [$block getInsts] {
  if {[scan_stitch::scan_flop $inst]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}
if {![llength $flops]} {
  utl::error FLW 844 "$level has no scan flip-flop"
}

set misses {}
foreach inst $flops {
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL" || [[$inst findITerm SCD] getNet] ne $output} {
    lappend misses "[$inst getName] scan input is not on its own output"
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [scan_stitch::net_source $enable] ne "scan_en"} {
    lappend misses "[$inst getName] SCE is not driven by scan_en"
  }
}
foreach inst $plain {
  if {![regexp {sync[^/]*/} [$inst getName]]} {
    lappend misses "[$inst getName] is a plain flip-flop outside the synchronizers"
  }
}
foreach line $misses { puts "ERROR: $line" }
if {[llength $misses]} {
  utl::error FLW 845 "scan flip-flops not as the swap left them: [llength $misses] misses"
}

set domain [dict create]
set branch [dict create]
foreach inst $flops {
  lassign [scan_stitch::clock_of [$inst findITerm CLK]] clock gate
  dict set domain $inst $clock
  dict set branch $inst $gate
}

# ----------------------------------------------------------------------------
# Heads and tails
# ----------------------------------------------------------------------------

# A head is the net that feeds a chain's first scan input, a tail the pin or
# port that takes its last output. Every end is {x y domain branch}.
set heads {}
set tails {}
set head_ends {}
set tail_ends {}
set head_clocks {}
set lane_lengths {}

if {$strip} {
  # Chain j runs u_lane0, u_lane1, the top's segment j, u_lane2, u_lane3.
  # Only the link from u_lane1 to u_lane2 is broken, so every other link is
  # checked as the RTL made it.
  set lanes {}
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::env(RFI_PARTITION)} {
      utl::error FLW 846 "no $::env(RFI_PARTITION) instance $name"
    }
    lappend lanes $inst
    set enable [[$inst findITerm scan_en] getNet]
    if {$enable eq "NULL" || [scan_stitch::net_source $enable] ne "scan_en"} {
      utl::error FLW 846 "$name scan_en is not driven by scan_en"
    }
  }
  lassign $lanes lane0 lane1 lane2 lane3
  lassign [scan_stitch::clock_of [$lane1 findITerm clk]] lane_clock

  for {set index 0} {$index < $chains} {incr index} {
    set bit "\[$index\]"
    set links [list \
      [$lane0 findITerm scan_in$bit]  "scan_in$bit" \
      [$lane1 findITerm scan_in$bit]  "u_lane0/scan_out$bit" \
      [$lane2 findITerm scan_in$bit]  "u_lane1/scan_out$bit" \
      [$lane3 findITerm scan_in$bit]  "u_lane2/scan_out$bit"]
    foreach {sink wanted} $links {
      set found [scan_stitch::net_source [$sink getNet]]
      if {$found ne $wanted} {
        utl::error FLW 846 "[[$sink getInst] getName]/[[$sink getMTerm] getName] is fed by '$found', not by $wanted"
      }
    }
    set found [scan_stitch::net_source [[$block findBTerm scan_out$bit] getNet]]
    if {$found ne "u_lane3/scan_out$bit"} {
      utl::error FLW 846 "scan_out$bit is fed by '$found', not by u_lane3/scan_out$bit"
    }

    set sink [$lane2 findITerm scan_in$bit]
    lappend heads [$sink getNet]
    lappend tails $sink
    lappend head_clocks [[$lane1 findITerm clk] getNet]
    lappend head_ends [list {*}[scan_stitch::centre [[$lane1 findITerm scan_out$bit] getBBox]] $lane_clock ""]
    lappend tail_ends [list {*}[scan_stitch::centre [$sink getBBox]] $lane_clock ""]
  }

  # Lengths of the lane's own chains, from the lane's stitch
  set report $::env(RFI_LANE_SCAN_REPORT)
  if {[catch {open $report} stream]} {
    utl::error FLW 847 "cannot read the lane's chain report: $stream"
  }
  set lane_lengths [lrepeat $chains -1]
  set header {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^(design|chains)\s+(\S+)$} $line -> key value]} {
      dict set header $key $value
    } elseif {[regexp {^chain\s+(\d+)\s+length\s+(\d+)\s} $line -> index length] && $index < $chains} {
      lset lane_lengths $index $length
    }
  }
  close $stream
  if {$header ne [list design $::env(RFI_PARTITION) chains $chains] || -1 in $lane_lengths} {
    utl::error FLW 847 "$report is not a chain report of $chains $::env(RFI_PARTITION) chains"
  }
} else {
  for {set index 0} {$index < $chains} {incr index} {
    set bit "\[$index\]"
    set port [$block findBTerm scan_in$bit]
    set net  [$port getNet]
    # Follow any port buffers to the net that they drive
    while {[llength [$net getITerms]] == 1} {
      set load [lindex [$net getITerms] 0]
      if {![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} break
      set net [[[$load getInst] findITerm X] getNet]
    }
    if {[llength [$net getITerms]]} {
      utl::error FLW 848 "scan_in$bit already has loads"
    }
    lappend heads $net
    lappend head_ends [list {*}[scan_stitch::centre [$port getBBox]] "" ""]
    lappend head_clocks NULL

    # The tail is the port, or the input of its buffer, that a tie cell holds
    set port [$block findBTerm scan_out$bit]
    set sink $port
    set net  [$port getNet]
    while {1} {
      lassign [scan_stitch::net_driver $net] kind driver
      if {$kind ne "pin"} {
        utl::error FLW 848 "scan_out$bit is not driven by a cell"
      }
      set inst [$driver getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
      set sink [$inst findITerm A]
      set net  [$sink getNet]
    }
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      utl::error FLW 848 "scan_out$bit is driven by [$inst getName], not by a tie cell"
    }
    lappend tails $sink
    lappend tail_ends [list {*}[scan_stitch::centre [$port getBBox]] "" ""]
  }
}

# ----------------------------------------------------------------------------
# Segment sizes
# ----------------------------------------------------------------------------

# At the top the chains are balanced over their whole length, lanes included
set total [llength $flops]
if {[llength $lane_lengths]} {
  set total [expr {$total + 4 * [tcl::mathop::+ {*}$lane_lengths]}]
}
set sizes {}
for {set index 0} {$index < $chains} {incr index} {
  set size [expr {$total / $chains + ($index < $total % $chains)}]
  if {[llength $lane_lengths]} {
    set size [expr {$size - 4 * [lindex $lane_lengths $index]}]
  }
  lappend sizes $size
}

# Flip-flops of the main clock are points of their own. Those of any other
# clock form one point at their centre, so that they stay one segment.
set counts [dict create]
dict for {inst clock} $domain { dict incr counts $clock }
set main_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]

set points {}
set groups [dict create]
foreach inst $flops {
  lassign [scan_stitch::centre [$inst getBBox]] x y
  set clock [dict get $domain $inst]
  if {$clock eq $main_clock} {
    lappend points [list $inst $x $y 1]
  } else {
    dict lappend groups $clock $inst
  }
}
dict for {clock members} $groups {
  if {[llength $members] > [tcl::mathfunc::min {*}$sizes]} {
    utl::error FLW 849 "[llength $members] flip-flops of $clock exceed the shortest segment"
  }
  lappend points [list "clock:$clock" {*}[scan_stitch::middle $members] [llength $members]]
}

set regions [scan_stitch::split_regions $points $sizes]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set high_master  [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set chain_rows {}
set link_rows {}
set latch_count 0

for {set index 0} {$index < $chains} {incr index} {
  set main {}
  set minor {}
  foreach item [lindex $regions $index] {
    if {[string match clock:* $item]} {
      lappend minor [dict get $groups [string range $item 6 end]]
    } else {
      lappend main $item
    }
  }
  set head [lindex $head_ends $index]
  set tail [lindex $tail_ends $index]
  set order [scan_stitch::stitch_order [list {*}[lrange $head 0 1] ""] [list {*}[lrange $tail 0 1] ""] \
               $main $branch $branch_penalty]

  # Another clock's segment goes in at the link that passes nearest to its
  # centre, and never at either end, so that it lies between flip-flops of
  # the pins' own clock.
  foreach group $minor {
    lassign [scan_stitch::middle $group] x y
    set path [list [lrange $head 0 1] {*}[lmap inst $order {scan_stitch::centre [$inst getBBox]}] [lrange $tail 0 1]]
    set first [expr {[llength $order] > 1}]
    set best $first
    set least ""
    for {set link $first} {$link <= [llength $path] - 2 - $first} {incr link} {
      lassign [lindex $path $link] ax ay
      lassign [lindex $path $link+1] bx by
      set detour [expr {abs($ax - $x) + abs($ay - $y) + abs($x - $bx) + abs($y - $by)
                        - abs($ax - $bx) - abs($ay - $by)}]
      if {$least eq "" || $detour < $least} {
        set least $detour
        set best $link
      }
    }
    set segment [scan_stitch::stitch_order [list {*}[lindex $path $best] ""] [list {*}[lindex $path $best+1] ""] \
                   $group $branch $branch_penalty]
    set order [linsert $order $best {*}$segment]
  }

  # Links, with a lockup latch wherever the clock changes
  set previous_net    [lindex $heads $index]
  set previous_clock  [lindex $head 2]
  set previous_branch ""
  set launch          [lindex $head_clocks $index]
  set previous_at     [lrange $head 0 1]
  set wire 0
  set changes 0
  set rows {}
  foreach inst [concat $order [list tail]] {
    if {$inst eq "tail"} {
      set clock [lindex $tail 2]
      set at [lrange $tail 0 1]
    } else {
      set clock [dict get $domain $inst]
      set at [scan_stitch::centre [$inst getBBox]]
    }

    if {$clock ne "" && $previous_clock ne "" && $clock ne $previous_clock} {
      # The latch is transparent while the launching clock is low, so it
      # holds the bit of the last rising edge through the high phase. Both
      # clocks rise together in shift, and the capturing flip-flop's edge may
      # then lead or trail the launching one by up to half a period.
      set name "scan_lockup_${index}_[llength [lsearch -all -index 0 $rows latch]]"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie   [odb::dbInst_create $block $high_master "${name}_tie"]
      set high  [odb::dbNet_create $block "${name}_high"]
      set held  [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect $launch
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $held
      if {$inst eq "tail"} { lassign $previous_at x y } else { lassign $at x y }
      foreach cell [list $latch $tie] {
        $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] \
                          [expr {$y - [[$cell getMaster] getHeight] / 2}]
        $cell setPlacementStatus PLACED
      }
      lappend rows [list latch $name $previous_clock "" $x $y]
      incr latch_count
      set previous_net $held
    }

    set wire [expr {$wire + abs([lindex $at 0] - [lindex $previous_at 0])
                          + abs([lindex $at 1] - [lindex $previous_at 1])}]
    set previous_at $at
    if {$inst eq "tail"} break

    set scan [$inst findITerm SCD]
    $scan disconnect
    $scan connect $previous_net
    set previous_net   [[$inst findITerm Q] getNet]
    set previous_clock $clock
    set launch         [[$inst findITerm CLK] getNet]
    set gate [dict get $branch $inst]
    if {$previous_branch ne "" && $gate ne $previous_branch} { incr changes }
    set previous_branch $gate
    lappend rows [list flop [$inst getName] $clock $gate {*}$at]
  }

  # Tail onto the last output, and the tie that held it goes if now unused
  set sink [lindex $tails $index]
  set old  [$sink getNet]
  $sink disconnect
  $sink connect $previous_net
  if {!$strip && ![llength [$old getBTerms]] && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }

  # Rows of the report
  set flop_count [llength $order]
  set latches [llength [lsearch -all -index 0 $rows latch]]
  set length $flop_count
  set clocks [lsort -unique [lmap inst $order {dict get $domain $inst}]]
  set gates  [lsort -unique [lmap inst $order {dict get $branch $inst}]]
  if {[llength $lane_lengths]} {
    set lane_length [lindex $lane_lengths $index]
    set length [expr {$length + 4 * $lane_length}]
    set clocks [lsort -unique [concat $clocks $lane_clock]]
    set lane_rows [lmap inst $lanes {
      list lane [$inst getName] $lane_clock "" {*}[scan_stitch::centre [$inst getBBox]] $lane_length
    }]
    set rows [concat [lrange $lane_rows 0 1] $rows [lrange $lane_rows 2 3]]
  }
  set format "chain %2d  length %5d  flops %4d  latches %d  wire_um %9.1f  branches %2d  changes %3d  domains %s"
  lappend chain_rows [format $format $index $length $flop_count $latches [expr {double($wire) / $micron}] \
    [llength $gates] $changes [join $clocks ,]]
  set position 0
  foreach row $rows {
    lassign $row kind name clock gate x y extra
    incr position
    if {$gate eq ""} { set gate - }
    set line [format "link  %2d %4d  %-5s %-60s %-8s %-60s %9.2f %9.2f" $index $position $kind \
      [string map {\\ ""} $name] $clock [string map {\\ ""} $gate] \
      [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    if {$kind eq "lane"} { append line [format "  %d" $extra] }
    lappend link_rows $line
  }
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set report [file join $::env(REPORTS_DIR) scan_chains.txt]
set stream [open $report w]
puts $stream "# Generated by scan_stitch.tcl from $level after global placement"
puts $stream "design   $level"
puts $stream "chains   $chains"
puts $stream "flops    [llength $flops]"
puts $stream "latches  $latch_count"
puts $stream "plain    [llength $plain]"
puts $stream ""
foreach line $chain_rows { puts $stream $line }
puts $stream ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $plain] {
  lassign [scan_stitch::clock_of [$inst findITerm CLK]] clock
  puts $stream [format "plain %-60s %s" [string map {\\ ""} [$inst getName]] $clock]
}
puts $stream ""
foreach line $link_rows { puts $stream $line }
close $stream

foreach line $chain_rows { puts $line }
utl::info FLW 850 "[llength $flops] scan flip-flops in $chains chains, $latch_count lockup latches,\
  [llength $plain] synchronizer stages left out, report in $report"

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------

# buffer_ports ran before the stitch and passed over ports that had no load
# or were held by a tie, so each scan port that meets logic directly gets
# a buffer of its own beside the pin.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set core [$block getCoreArea]
set buffered 0
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]] && ![string match scan_out* [$port getName]]} continue
  set net [$port getNet]
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [string match sg13g2_buf_* [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
  set name "scan_port_buffer_$buffered"
  set buffer [odb::dbInst_create $block $port_buffer $name]
  set inner  [odb::dbNet_create $block "${name}_net"]
  lassign [scan_stitch::centre [$port getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$port getIoType] eq "INPUT"} {
    foreach pin $pins { $pin disconnect; $pin connect $inner }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  incr buffered
}
global_connect
utl::info FLW 851 "Scan ports given a buffer after the stitch: $buffered."

# Stitching gives the scan ports their timing, so the constraints are
# checked on the stitched netlist
source $::env(RFI_FLOW)/check_constraints.tcl
