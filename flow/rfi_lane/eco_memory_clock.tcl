# ----------------------------------------------------------------------------
# eco_memory_clock.tcl    Memory clock balance on the routed lane
# ----------------------------------------------------------------------------

# The clock tree stage sets both bands' memory clocks on the placement
# estimate, where routing then delays the band registers of one band more
# than those of the other (0.18 ns apart at slow in lane-route-16). The band
# that leads more gets small stages at its centre, in front of its pin
# stages, until the bands lead within RFI_MEMORY_CLOCK_BALANCE. The stages
# stand together, so their nets carry no wire that this session would lack.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set band_file [file join [file dirname $::env(RESULTS_DIR)] base 4_cts_bands.txt]
if {![file exists $band_file]} {
  utl::error FLW 992 "memory clock balance: $band_file not found"
}
set channel [open $band_file]
set band_registers {}
while {[gets $channel line] >= 0} {
  dict set band_registers [lindex $line 0] [lrange $line 1 end]
}
close $channel

source $::env(RFI_FLOW)/memory_bands.tcl
set memories [lane_memories $block $::env(SRAM_NAME) $::env(RFI_MEMORY_COUNT)]
set band_memories [dict map {band entry} [memory_bands $memories [$block getCoreArea]] {
  lmap memory [lindex $entry 0] { $memory getName }
}]
if {[lsort [dict keys $band_registers]] ne [lsort [dict keys $band_memories]]} {
  utl::error FLW 993 "memory clock balance: bands [dict keys $band_registers] at the tree, [dict keys $band_memories] in the column"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Late arrival at the slow corner, register mean less memory mean
proc band_advance {band} {
  global band_registers band_memories
  set registers [lmap name [dict get $band_registers $band] { get_property [get_pins $name/CLK] arrival_max_rise }]
  set clocks [lmap name [dict get $band_memories $band] { get_property [get_pins $name/A_CLK] arrival_max_rise }]
  expr {[mean $registers] - [mean $clocks]}
}

# The band that leads most is delayed towards the one that leads least
set advance [dict map {band names} $band_memories { band_advance $band }]
set order [lsort -real -decreasing -stride 2 -index 1 $advance]
set leading [lindex $order 0]
set trailing [lindex $order end-1]
set before [dict get $advance $leading]
set goal [dict get $advance $trailing]
utl::info FLW 994 "Memory clock advance before balance: [join [lmap {band value} $advance { format {band %s %.3f ns} $band $value }] {, }]."

# ----------------------------------------------------------------------------
# Stages on the leading band
# ----------------------------------------------------------------------------

set xs {}
set ys {}
foreach name [dict get $band_memories $leading] {
  set box [[[$block findInst $name] findITerm A_CLK] getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set x [mean $xs]
set y [mean $ys]

set pin_stage [$block findInst memory_clock_${leading}_pin0]
if {$pin_stage eq "NULL"} {
  utl::error FLW 995 "memory clock balance: no pin stage memory_clock_${leading}_pin0"
}
set chain [[$pin_stage findITerm A] getNet]

set added 0
set stage_delay 0.0
set current $before
while {$current - $goal > max($::env(RFI_MEMORY_CLOCK_BALANCE), $stage_delay / 2.0)
       && $added < $::env(RFI_MEMORY_CLOCK_LIMIT)} {
  incr added
  set name memory_clock_${leading}_balance$added
  set inserted [insert_buffer -buffer_cell $::env(RFI_MEMORY_CLOCK_BUFFER) -net [get_nets [$chain getName]] \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  set inserted [$block findInst [get_full_name $inserted]]
  if {$inserted eq "NULL"} {
    utl::error FLW 996 "memory clock balance: stage $name not found after insertion"
  }
  foreach pin {A X} {
    set net [[$inserted findITerm $pin] getNet]
    $net setSigType CLOCK
    lappend ::rfi_edited_clock_nets [$net getName]
  }
  set chain [[$inserted findITerm X] getNet]
  set previous $current
  set current [band_advance $leading]
  set stage_delay [expr {$previous - $current}]
}
utl::info FLW 997 [format "Memory clock balance: %d stages on band %s, %.3f ns to %.3f ns against band %s at %.3f ns." \
  $added $leading $before $current $trailing $goal]
