# ----------------------------------------------------------------------------
# memory_hold.tcl    Memory input hold and band hold cells, final lane
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RFI_MEMORY_HOLD_RESULTS)
foreach file {6_final.odb 6_final.sdc 6_final.spef} {
  if {![file exists $results/$file]} {
    utl::error FLW 930 "memory hold: $results/$file not found"
  }
}
read_db   $results/6_final.odb
read_sdc  $results/6_final.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} { lappend names [$inst getName] }
}
set memories [lmap name [lsort $names] { $block findInst $name }]
if {[llength $memories] != 4} {
  utl::error FLW 931 "memory hold: expected 4 memories, found [llength $memories]"
}

# ----------------------------------------------------------------------------
# Hold at every memory input
# ----------------------------------------------------------------------------

set report [open $::env(RFI_MEMORY_HOLD_REPORT) w]
puts $report "Memory input hold of [$block getName], $results, extracted parasitics"
puts $report ""
puts $report [format "%-56s %10s %10s" "memory input" "slow (ns)" "fast (ns)"]
set worst [dict create slow 1e9 fast 1e9]
set timed 0
foreach memory $memories {
  foreach pin [$memory getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getMTerm] getName] eq "A_CLK"} continue
    set sta_pin [get_pins [$memory getName]/[[$pin getMTerm] getName]]
    set slacks {}
    foreach corner {slow fast} {
      set path [find_timing_paths -to $sta_pin -path_delay min -corner $corner]
      if {[llength $path] == 0} break
      set slack [get_property $path slack]
      lappend slacks $slack
      if {$slack < [dict get $worst $corner]} { dict set worst $corner $slack }
    }
    if {[llength $slacks] != 2} continue
    incr timed
    puts $report [format "%-56s %10.3f %10.3f" [get_full_name $sta_pin] {*}$slacks]
  }
}
if {$timed == 0} {
  utl::error FLW 932 "memory hold: no memory input is timed"
}

# ----------------------------------------------------------------------------
# Hold cells in the pin bands
# ----------------------------------------------------------------------------

# Memories 0 and 1 face band A, memories 2 and 3 band B. Repair names its
# hold buffers hold*, and the ECO's delay cells are eco_hold*.
set counts [dict create A 0 B 0]
foreach {band first second} [list A {*}[lrange $memories 0 1] B {*}[lrange $memories 2 3]] {
  set low  [expr {min([[$first getBBox] yMax], [[$second getBBox] yMax])}]
  set high [expr {max([[$first getBBox] yMin], [[$second getBBox] yMin])}]
  set east [expr {[[$first getBBox] xMax] + 20 * $dbu}]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] && ![string match eco_hold* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMin] <= $east} {
      dict incr counts $band
    }
  }
}

set summary [format "memory inputs timed %d, worst hold slow %.3f ns, fast %.3f ns; hold cells in band A %d, band B %d" \
  $timed [dict get $worst slow] [dict get $worst fast] [dict get $counts A] [dict get $counts B]]
puts $report ""
puts $report $summary
close $report
utl::info FLW 933 $summary
