# ----------------------------------------------------------------------------
# eco.tcl    Timing and electrical ECO on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(RFI_FLOW)/stage_timing.tcl

set start_time [clock seconds]

foreach name {RFI_ECO_SOURCE RFI_ECO_PASS RFI_ECO_SETUP_MARGIN RFI_ECO_LATE_DERATE RFI_ECO_SDC_LATE_DERATE
              RFI_ECO_HOLD_CELL RFI_ECO_LOAD_BUFFER RFI_ECO_CAP_RESERVE RFI_ECO_WEAK_SLEW RFI_ECO_WEAK_BUFFER SLOW_LIB_FILES
              HOLD_SLACK_MARGIN FILL_CELLS RCX_RULES} {
  if {![env_var_exists_and_non_empty $name]} {
    utl::error FLW 960 "ECO setting $name is not set"
  }
}

# The repair pass may buffer. Its new nets have no parasitics in this
# session (EST-0027), so their drivers can come out too weak, and a second
# pass on the rerouted and extracted result only resizes and swaps pins.
set pass $::env(RFI_ECO_PASS)
if {$pass ni {repair sizing}} {
  utl::error FLW 959 "RFI_ECO_PASS must be repair or sizing, not $pass"
}

set source_dir [file join [file dirname $::env(RESULTS_DIR)] $::env(RFI_ECO_SOURCE)]
if {[file normalize $source_dir] eq [file normalize $::env(RESULTS_DIR)]} {
  utl::error FLW 961 "ECO would overwrite its own source variant $::env(RFI_ECO_SOURCE)"
}
foreach file {6_final.odb 6_final.sdc 6_final.spef} {
  if {![file exists $source_dir/$file]} {
    utl::error FLW 962 "ECO source $source_dir/$file not found"
  }
}

# A result of an earlier run must never reach the final report
file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc \
  $::env(RESULTS_DIR)/6_1_fill-failed.odb $::env(RESULTS_DIR)/6_1_fill-written.odb

# ----------------------------------------------------------------------------
# Routed database and its extraction
# ----------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $source_dir/6_final.odb
log_cmd read_sdc $source_dir/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

foreach name {RFI_ECO_HOLD_CELL RFI_ECO_LOAD_BUFFER RFI_ECO_WEAK_BUFFER} {
  if {[[ord::get_db] findMaster $::env($name)] eq "NULL"} {
    utl::error FLW 973 "$name: no cell $::env($name) in the library"
  }
}

# Repair runs on the routed extraction. Nets that repair creates get no
# wire load (EST-0027), which the setup margin allows for.
log_cmd read_spef $source_dir/6_final.spef

set block [ord::get_db_block]

proc violators {kind} {
  sta::redirect_string_begin
  report_check_types -$kind -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc electrical {} {
  list [llength [violators max_slew]] [llength [violators max_capacitance]]
}

proc timing_figures {} {
  set figures {}
  foreach corner {slow fast} {
    dict set figures $corner [list \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  return $figures
}

set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]
puts $report "ECO of [$block getName] from $source_dir/6_final.odb, $pass pass"
puts $report ""
foreach channel [list stdout $report] {
  stage_timing $channel "before ECO, flow extraction of $::env(RFI_ECO_SOURCE)"
}
set figures_before    [timing_figures]
set electrical_before [electrical]

# ----------------------------------------------------------------------------
# Starting point
# ----------------------------------------------------------------------------

log_cmd remove_fillers
log_cmd global_route -start_incremental

proc instance_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

proc net_table {block} {
  set table {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [lmap pin [$net getITerms] { format "%s/%s" [[$pin getInst] getName] [[$pin getMTerm] getName] }]
    foreach port [$net getBTerms] { lappend pins [$port getName] }
    dict set table [$net getName] [lsort $pins]
  }
  return $table
}

set instances_before [instance_table $block]
set nets_before      [net_table $block]

# ----------------------------------------------------------------------------
# Clock edits of the level
# ----------------------------------------------------------------------------

# The repair pass of a level may edit its own clock nets here, before they
# are held. Those nets are then the only clock nets whose pins may change.
set ::rfi_edited_clock_nets {}
if {$pass eq "repair" && [env_var_exists_and_non_empty RFI_ECO_CLOCK_TCL]} {
  source $::env(RFI_ECO_CLOCK_TCL)
}

# ----------------------------------------------------------------------------
# Clock trees held
# ----------------------------------------------------------------------------

# The memory clock taps and the trees stay as built: every clock net and
# every buffer that drives one is dont_touch for the repair. Registers and
# clock gates are left free, because a dont_touch load stops buffering at its
# data or enable pin (RSZ-3006), so a resized one costs a reroute of its
# clock net.
set held_nets {}
set held_insts {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isOutputSignal] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
    if {[$inst findITerm GATE] ne "NULL"} continue
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
if {[llength $held_nets] == 0} {
  utl::error FLW 963 "no clock nets found to hold"
}
set clock_nets [lmap net $held_nets { $net getName }]
utl::info FLW 964 "Held [llength $held_nets] clock nets and [llength $held_insts] cells on them."

# ----------------------------------------------------------------------------
# Capacitance and slew
# ----------------------------------------------------------------------------

if {$pass eq "repair"} {
  repair_design_helper
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Repair leaves macro outputs alone, so a buffer is placed at each such pin
# that is still over its limit.
set load_buffer $::env(RFI_ECO_LOAD_BUFFER)
set mended 0
foreach name [expr {$pass eq "repair" ? [violators max_capacitance] : {}}] {
  set pin [get_pins $name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "output"} continue
  if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
  insert_buffer -buffer_cell $load_buffer -net [get_nets -of_objects $pin] \
    -location [pin_location $pin] -buffer_name eco_load_$mended -net_name eco_load_net_$mended
  incr mended
}
utl::info FLW 965 "Macro outputs buffered: $mended."

# ----------------------------------------------------------------------------
# Capacitance reserve
# ----------------------------------------------------------------------------

# Sign-off reads up to 11% more wire capacitance at the slow corner than this
# extraction, and repair leaves a driver just under its limit alone (329 fF
# at sign-off for 296 fF here, against 300 fF). A standard-cell driver above
# RFI_ECO_CAP_RESERVE of its Liberty limit at the slow corner gets a buffer at
# its pin, which takes the whole net.
proc liberty_cap_limits {files} {
  set limits {}
  foreach file $files {
    set channel [open $file]
    set cell ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
        set cell $name
      } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        if {![dict exists $limits $cell] || $value < [dict get $limits $cell]} {
          dict set limits $cell $value
        }
      }
    }
    close $channel
  }
  if {[dict size $limits] == 0} {
    utl::error FLW 974 "no max_capacitance found in $files"
  }
  return $limits
}

set cap_limits [liberty_cap_limits [lsearch -all -inline -glob $::env(SLOW_LIB_FILES) *sg13g2_stdcell*]]
set slow_scene [sta::find_scene slow]
if {$slow_scene eq "NULL" || $slow_scene eq ""} {
  utl::error FLW 975 "no slow corner in this session"
}
set reserve_fraction $::env(RFI_ECO_CAP_RESERVE)
set reserved {}
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} continue
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[[$driver getInst] getMaster] getName]
  if {![dict exists $cap_limits $master]} continue
  # Liberty capacitance is in pF, the net's in farads
  set load [expr {[sta::Net_capacitance $net $slow_scene max] * 1e12}]
  set limit [dict get $cap_limits $master]
  if {$load > $reserve_fraction * $limit} {
    lappend reserved [list $net $driver $load $limit]
  }
}
set reserve_report {}
set index 0
foreach entry $reserved {
  lassign $entry net driver load limit
  set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  insert_buffer -buffer_cell $load_buffer -net $net -location [pin_location [get_pins $pin_name]] \
    -buffer_name eco_reserve_$index -net_name eco_reserve_net_$index
  lappend reserve_report [format "  %-52s %8.1f fF of %6.1f fF" $pin_name [expr {$load * 1000}] [expr {$limit * 1000}]]
  incr index
}
utl::info FLW 976 "Drivers above [expr {round(100 * $reserve_fraction)}]% of their capacitance limit buffered: [llength $reserved]."

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Sign-off's extraction gives the routed lane about 11% more wire
# capacitance than this one, and its long paths 6% more delay, so setup is
# repaired under a larger late derate and the SDC's is put back after.
log_cmd set_timing_derate -late $::env(RFI_ECO_LATE_DERATE)

# A logic gate of the smallest size on a long wire is the slowest stage of
# the lane's worst paths (an o21ai_1 on 35 fF took 0.51 ns, and its slew
# 0.48 ns of setup time, in make-signoff-4), and repair_timing neither
# resizes it (the kit has no larger o21ai) nor buffers it (RSZ-0075, seen
# in lane-eco-2). In the repair pass each logic driver on a path under the
# setup margin whose output slew exceeds RFI_ECO_WEAK_SLEW at slow gets a
# buffer at its pin, which takes the whole net.
set weak {}
if {$pass eq "repair"} {
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max $::env(RFI_ECO_SETUP_MARGIN)] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} continue
      set master [[$db_pin getInst] getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match "sg13g2_buf_*" [$master getName]]} continue
      if {[[$db_pin getNet] isDoNotTouch]} continue
      set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
      if {$slew > $::env(RFI_ECO_WEAK_SLEW)} {
        dict set weak [get_full_name $pin] [list [$master getName] $slew [get_property $path slack]]
      }
    }
  }
}
set index 0
dict for {name entry} $weak {
  lassign $entry master slew slack
  set pin [get_pins $name]
  insert_buffer -buffer_cell $::env(RFI_ECO_WEAK_BUFFER) -net [get_nets -of_objects $pin] \
    -location [pin_location $pin] -buffer_name eco_weak_$index -net_name eco_weak_net_$index
  utl::info FLW 977 [format "Weak driver %s (%s), slew %.3f ns, path slack %.3f ns: buffered." $name $master $slew $slack]
  incr index
}
utl::info FLW 978 "Weak drivers on paths under the setup margin buffered: $index."

# Pin swaps are left out. The swapped nets keep their old extraction in this
# session: in make-signoff-4 the sizing pass counted +0.152 ns at the lane's
# worst endpoint under the repair derate, with 7 fF less on the net of one
# swapped gate, and its own extraction afterwards read -0.12 ns there.
if {$pass eq "repair"} {
  log_cmd repair_timing -setup -setup_margin $::env(RFI_ECO_SETUP_MARGIN) -repair_tns 100 -verbose -skip_pin_swap
} else {
  log_cmd repair_timing -setup -setup_margin $::env(RFI_ECO_SETUP_MARGIN) -repair_tns 100 -verbose \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
}
log_cmd set_timing_derate -late $::env(RFI_ECO_SDC_LATE_DERATE)

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------

if {[worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# repair_timing can leave a few endpoints (RSZ-0064). A delay cell goes in
# front of each, where setup has room for it.
set hold_cell $::env(RFI_ECO_HOLD_CELL)
set hold_mended 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  set setup_path [find_timing_paths -path_delay max -to $pin]
  if {[llength $setup_path] > 0 && [get_property $setup_path slack] < 1.0} {
    utl::warn FLW 966 "hold at [get_full_name $pin] left open, setup slack [get_property $setup_path slack] ns"
    continue
  }
  insert_buffer -buffer_cell $hold_cell -load_pins $pin -location [pin_location $pin] \
    -buffer_name eco_hold_$hold_mended -net_name eco_hold_net_$hold_mended
  incr hold_mended
}
utl::info FLW 967 "Hold endpoints given a delay cell: $hold_mended."

foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 0 }

# ----------------------------------------------------------------------------
# Legalisation of what changed
# ----------------------------------------------------------------------------

# Unchanged cells are LOCKED so that only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $instances_before $name]} continue
  if {[lindex [dict get $instances_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
log_cmd detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set instances_after [instance_table $block]
set nets_after      [net_table $block]

set inserted {}
set resized  {}
set moved    {}
dict for {name entry} $instances_after {
  if {![dict exists $instances_before $name]} {
    lappend inserted $name
    continue
  }
  set old [dict get $instances_before $name]
  if {[lindex $old 0] ne [lindex $entry 0]} {
    lappend resized $name
  } elseif {$old ne $entry} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $instances_before] {
  if {[dict exists $instances_after $name]} continue
  set name
}]

set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}

set clock_changed {}
foreach name $clock_nets {
  if {[dict exists $touched $name] && $name ni $::rfi_edited_clock_nets} { lappend clock_changed $name }
}
if {[llength $clock_changed] > 0} {
  utl::error FLW 968 "ECO changed the pins of clock nets: [lrange $clock_changed 0 9]"
}

foreach name [concat $resized $moved] {
  foreach pin [[$block findInst $name] getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
set clock_rerouted 0
foreach name $clock_nets {
  if {[dict exists $touched $name]} { incr clock_rerouted }
}

# Wires of every net whose pins changed or moved go, guides stay
set rerouted 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 969 "ECO cells: [llength $inserted] inserted, [llength $resized] resized, [llength $removed] removed, [llength $moved] moved; [llength [dict keys $touched]] nets to reroute."

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

log_cmd detailed_route {*}$route_args
set router_violations [drt::detailed_route_num_drvs]

# Rerouted long nets can break the antenna rules again
set antenna_rounds 0
set antenna_limit [expr {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT] ? $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) : 3}]
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
while {$antenna_nets > 0 && $antenna_rounds < $antenna_limit} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  set router_violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]
  incr antenna_rounds
}

if {![design_is_routed]} {
  utl::error FLW 970 "ECO left unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Extraction drops the router's patches, so the database is written first
set written $::env(RESULTS_DIR)/6_1_fill-written.odb
write_db $written

# ----------------------------------------------------------------------------
# Timing after, same extraction as the final report
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/6_0_eco.spef
file delete $::env(DESIGN_NAME).totCap
read_spef $::env(OBJECTS_DIR)/6_0_eco.spef

foreach channel [list stdout $report] {
  stage_timing $channel "after ECO, extracted"
}
set figures_after    [timing_figures]
set electrical_after [electrical]

# Only a miss counts: a slack above zero may drop
set worse {}
foreach corner {slow fast} {
  foreach index {0 1 2 3} label {"setup WNS" "setup TNS" "hold WNS" "hold TNS"} {
    set old [expr {min(0.0, [lindex [dict get $figures_before $corner] $index])}]
    set new [expr {min(0.0, [lindex [dict get $figures_after $corner] $index])}]
    if {$new < $old - 0.0005} {
      lappend worse [format "%s %s %.3f ns after %.3f ns" $corner $label $new $old]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts $report [format "  %-34s %8s %8s" "" before after]
puts $report [format "  %-34s %8d %8d" "pins over slew limit" [lindex $electrical_before 0] [lindex $electrical_after 0]]
puts $report [format "  %-34s %8d %8d" "pins over capacitance limit" [lindex $electrical_before 1] [lindex $electrical_after 1]]
puts $report ""
puts $report [format "  %-34s %8d" "cells inserted" [llength $inserted]]
puts $report [format "  %-34s %8d" "  of which at macro outputs" $mended]
puts $report [format "  %-34s %8d" "  of which capacitance reserve" [llength $reserved]]
puts $report [format "  %-34s %8d" "  of which hold delay cells" $hold_mended]
puts $report [format "  %-34s %8d" "cells resized" [llength $resized]]
puts $report [format "  %-34s %8d" "cells removed" [llength $removed]]
puts $report [format "  %-34s %8d" "cells moved" [llength $moved]]
puts $report [format "  %-34s %8d" "nets rerouted" $rerouted]
puts $report [format "  %-34s %8d" "  of which clock leaf nets" $clock_rerouted]
puts $report [format "  %-34s %8d" "antenna repair rounds" $antenna_rounds]
puts $report [format "  %-34s %8d" "antenna violations left" $antenna_nets]
puts $report [format "  %-34s %8d" "router violations left" $router_violations]
puts $report [format "  %-34s %8d" "stage time (s)" [expr {[clock seconds] - $start_time}]]
puts $report ""
if {[llength $reserve_report] > 0} {
  puts $report "drivers buffered for the capacitance reserve (slow corner, before the ECO)"
  foreach line $reserve_report { puts $report $line }
  puts $report ""
}
foreach line $worse { puts $report "worse: $line" }
close $report

if {$router_violations > 0 || $antenna_nets > 0} {
  file rename -force $written $::env(RESULTS_DIR)/6_1_fill-failed.odb
  utl::error FLW 971 "ECO routing left $router_violations router and $antenna_nets antenna violations"
}
# The repair pass may leave setup worse for the sizing pass to take back,
# and the sizing pass may not
if {[llength $worse] > 0 && $pass eq "sizing"} {
  file rename -force $written $::env(RESULTS_DIR)/6_1_fill-failed.odb
  utl::error FLW 972 "ECO timing is worse: [join $worse {, }]"
}

file rename -force $written $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
