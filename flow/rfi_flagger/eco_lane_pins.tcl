# ----------------------------------------------------------------------------
# eco_lane_pins.tcl    Lane clock pin balance on the routed strip
# ----------------------------------------------------------------------------

# Routing breaks part of the trunk's symmetry, because the root segment and
# the west branches share the band, so the lane pins arrive up to 0.25 ns
# apart at slow (make-signoff-4). Each early lane is delayed by resizing the
# trunk buffers that clock that lane alone (its leaf chain and the buffer
# under its pin) among RFI_LANE_PIN_BUFFERS. Each step takes the resize that
# brings the pin closest to the latest one, and a resize is refused where a
# pin on a net it drives or loads would see more than RFI_LANE_PIN_SLEW ns at
# the slow corner. In make-signoff-4 the old rule, one resize of the pin
# buffer with no slew bound, chose sg13g2_buf_2 and gave the lane pin
# 262.9 ps at typical. The cells keep their places, so only the short nets at
# the resized buffers are routed again.
set block [ord::get_db_block]

foreach name {RFI_LANE_PIN_BUFFERS RFI_LANE_PIN_SLEW} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 997 "lane pin balance: $name is not set"
  }
}
set slew_limit $::env(RFI_LANE_PIN_SLEW)
set masters [lmap name $::env(RFI_LANE_PIN_BUFFERS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 996 "lane pin balance: no cell $name" }
  set master
}]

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

# The buffers that clock one lane alone, from its pin up to the branch
# towards another lane: each drives a net whose other loads are no trunk
# buffers and no other lane.
proc lane_buffers {block lane} {
  set buffers {}
  set net [[[$block findInst $lane] findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![$master isCore] || ![string match "sg13g2_buf_*" [$master getName]]} break
    set trunk_loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set load [$pin getInst]
      if {[[$load getMaster] getName] eq $::env(RFI_PARTITION) || [string match "clk_trunk_*" [$load getName]]} {
        incr trunk_loads
      }
    }
    if {$trunk_loads != 1} break
    lappend buffers $inst
    set input [lindex [lmap pin [$inst getITerms] {
      if {![$pin isInputSignal]} continue
      set pin
    }] 0]
    set net [$input getNet]
  }
  return $buffers
}

# Worst slew at the input pins of the nets that a buffer drives and loads
proc buffer_slew {inst} {
  set worst 0.0
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max_rise]
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

set arrivals [lmap lane $lanes { pin_arrival $lane }]
set latest [tcl::mathfunc::max {*}$arrivals]
utl::info FLW 999 [format "Lane clock pins before balance: %s ns." \
  [join [lmap value $arrivals { format %.3f $value }] ", "]]

foreach lane $lanes {
  set buffers [lane_buffers $block $lane]
  set original [lmap inst $buffers { $inst getMaster }]
  set gap [expr {$latest - [pin_arrival $lane]}]
  # Each step resizes one buffer; a buffer's own master is always allowed
  while {$gap > 0.005} {
    set best {}
    set best_gap $gap
    foreach inst $buffers {
      set own [$inst getMaster]
      foreach master $masters {
        if {$master eq $own} continue
        $inst swapMaster $master
        set trial [expr {$latest - [pin_arrival $lane]}]
        set slew [buffer_slew $inst]
        if {[expr {abs($trial)}] < [expr {abs($best_gap)}] && $slew <= $slew_limit} {
          set best [list $inst $master]
          set best_gap $trial
        }
        $inst swapMaster $own
      }
    }
    if {$best eq {}} break
    [lindex $best 0] swapMaster [lindex $best 1]
    set gap $best_gap
  }
  foreach inst $buffers master $original {
    utl::info FLW 995 [format "  %s %-20s %-14s slew %.3f ns" $lane [$inst getName] \
      [[$inst getMaster] getName] [buffer_slew $inst]]
    if {[$inst getMaster] eq $master} continue
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [$pin getSigType] eq "SIGNAL"} {
        lappend ::rfi_edited_clock_nets [[$pin getNet] getName]
      }
    }
  }
}
set ::rfi_edited_clock_nets [lsort -unique $::rfi_edited_clock_nets]

set arrivals [lmap lane $lanes { pin_arrival $lane }]
set slews [lmap lane $lanes { get_property [get_pins $lane/clk] slew_max_rise }]
utl::info FLW 999 [format "Lane clock pins after balance: %s ns, spread %.3f ns; slew %s ns." \
  [join [lmap value $arrivals { format %.3f $value }] ", "] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
  [join [lmap value $slews { format %.3f $value }] ", "]]
