# ----------------------------------------------------------------------------
# place_bands.tcl    Memory port registers into the pin bands
# ----------------------------------------------------------------------------

# The plan puts each memory's read capture, write data and address registers
# in its pin band at the pins, so that nothing but a short wire stands
# between A_DOUT and its capture register. Global placement pulls a few of
# them out of the band towards the logic column (in lane-route-9 one capture
# register stood 260 um from its pin, 71.6 fF on A_DOUT against 64 fF). After
# global placement, each register wired straight to one memory signal pin
# that stands outside its band, or more than RFI_BAND_REACH um along the band
# from its pin, is moved to the nearest place that is inside, and detailed
# placement legalizes it. Registers already in place stay where global
# placement put them: moving all of them to the memory edge (lane-route-10)
# ran every register's other wire along the band and global routing failed
# on congestion.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(RFI_MACRO_HALO) * $dbu)}]

proc band_is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]}
}

source $::env(RFI_FLOW)/memory_bands.tcl
set memories [lane_memories $block $::env(SRAM_NAME) $::env(RFI_MEMORY_COUNT)]

set reach [expr {round($::env(RFI_BAND_REACH) * $dbu)}]
set core  [$block getCoreArea]

set moved 0
set checked 0
set report {}
foreach memory $memories {
  set box [$memory getBBox]
  lassign [memory_pin_gap $memory $memories $core] band_low band_high

  # Registers wired straight to a signal pin, in the order of the pin's x
  set entries {}
  foreach pin [$memory getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getSigType] ne "SIGNAL"} continue
    if {[[$pin getMTerm] getName] eq "A_CLK"} continue
    # A register that serves pins of several memories stays where it is
    set memory_pins 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} { incr memory_pins }
    }
    if {$memory_pins != 1} continue
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $memory || ![band_is_register $inst]} continue
      # A_DOUT feeds a capture register's data input; the other pins are
      # driven by a register's output
      if {[$pin isOutputSignal] && ![$other isInputSignal]} continue
      if {[$pin isInputSignal] && ![$other isOutputSignal]} continue
      if {[$inst getPlacementStatus] ni {PLACED NONE}} continue
      lappend entries [list $pin_x $inst]
    }
  }
  set entries [lsort -integer -index 0 $entries]

  set count 0
  set seen {}
  foreach entry $entries {
    lassign $entry pin_x inst
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    incr checked
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign [$inst getLocation] x y
    set x_low  [expr {max([$box xMin], $pin_x - $reach - $width / 2)}]
    set x_high [expr {min([$box xMax] - $width, $pin_x + $reach - $width / 2)}]
    set y_low  [expr {$band_low + $halo}]
    set y_high [expr {$band_high - $halo - $height}]
    set new_x [expr {max($x_low, min($x_high, $x))}]
    set new_y [expr {max($y_low, min($y_high, $y))}]
    if {$new_x == $x && $new_y == $y} continue
    $inst setLocation $new_x $new_y
    $inst setPlacementStatus PLACED
    incr count
  }
  incr moved $count
  lappend report [format "  %-40s %-3s %4d registers moved of %4d" [$memory getName] [$memory getOrient] $count [llength [dict keys $seen]]]
}

utl::info FLW 948 "Memory port registers moved into their pin bands: $moved of $checked."
foreach line $report { puts $line }
if {$checked == 0} {
  utl::error FLW 949 "no memory port register found"
}
