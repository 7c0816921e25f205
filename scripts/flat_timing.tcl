# ----------------------------------------------------------------------------
# flat_timing.tcl    Flat timing session across lane and top
# ----------------------------------------------------------------------------

set step   $::env(FLAT_STEP)
set corner $::env(FLAT_CORNER)

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------

set kit    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set memory $::env(FLAT_MEMORY_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist
set libraries [dict create \
  slow [list $kit/sg13g2_stdcell_slow_1p08V_125C.lib ${memory}_slow_1p08V_125C.lib] \
  typ  [list $kit/sg13g2_stdcell_typ_1p20V_25C.lib ${memory}_typ_1p20V_25C.lib] \
  fast [list $kit/sg13g2_stdcell_fast_1p32V_m40C.lib ${memory}_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} {
  error "FLAT-ERROR unknown corner $corner"
}

foreach library [dict get $libraries $corner] {
  if {![file readable $library]} { error "FLAT-ERROR missing Liberty $library" }
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Stand-in netlist and placement parasitics of one level
# ----------------------------------------------------------------------------

if {$step eq "stand_in"} {
  if {[info exists ::env(FLAT_VIEW)]} { read_liberty $::env(FLAT_VIEW) }
  read_db $::env(FLAT_ODB)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  if {[info exists ::env(FLAT_NETLIST)]} { write_verilog $::env(FLAT_NETLIST) }
  puts "FLAT-DONE"
  exit
}

# ----------------------------------------------------------------------------
# Link
# ----------------------------------------------------------------------------

read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {![llength $cell] || [get_property $cell ref_name] ne $::env(FLAT_LANE)} {
    error "FLAT-ERROR no instance $lane of $::env(FLAT_LANE)"
  }
  if {![llength [get_cells -quiet $lane/*]]} {
    error "FLAT-ERROR $lane is a black box"
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The strip's port budgets count from the register that its own sign-off
# chose at this corner. Taken from the flat netlist, the mean arrival would
# include the lanes' registers and sit up to 0.2 ns earlier.
proc flat_reference {clock {name ""}} {
  if {$name eq ""} {
    if {$::env(FLAT_CLOCKS) eq "propagated"} {
      error "FLAT-ERROR no reference register for $clock"
    }
    return [list -clock $clock]
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    error "FLAT-ERROR reference pin $name of $clock not found"
  }
  lappend ::references $clock $name $pin
  return [list -clock $clock -reference_pin $pin]
}

set references {}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

read_spef $::env(FLAT_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver without any load (an unused bit of a port, a tree's dummy load)
# gets no parasitics from extraction, so only drivers whose net has a load
# are counted.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unloaded 0
set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { error "FLAT-ERROR unknown driver $name" }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} { set net [[$pin term] net] }
  set loads 0
  if {$net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter direction==input]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter direction==output]]
  }
  if {$loads} { lappend loaded $name } else { incr unloaded }
}
regexp {Found (\d+) unannotated drivers} $annotation -> reported
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
if {![info exists reported] || ![info exists partial]} {
  error "FLAT-ERROR no annotation summary"
}
puts "FLAT-ANNOTATION reported $reported partial $partial unloaded $unloaded loaded [llength $loaded]"
foreach name $loaded { puts "FLAT-UNANNOTATED $name" }

# ----------------------------------------------------------------------------
# Worst slack of each port group
# ----------------------------------------------------------------------------

proc worst_path {owner group side args} {
  set ends [find_timing_paths {*}$args -path_delay $side \
              -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  set check [dict get {max setup min hold} $side]
  if {![llength $ends]} {
    puts "FLAT-SLACK $owner [list $group] $check none - -"
    return
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  puts [format "FLAT-SLACK %s %s %s %.4f %s %s" $owner [list $group] $check \
    [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

foreach lane $lanes {
  foreach group {in_* cfg_* out_* rst_n scan_*} {
    set pins [get_pins -quiet $lane/$group]
    if {![llength $pins]} { error "FLAT-ERROR no pins $lane/$group" }
    foreach side {max min} {
      worst_path $lane $group $side -through $pins
    }
  }
}

# Strip ports
set strip_groups {
  "bf_*"       from {bf_valid bf_sof bf_data[*]}
  "pk_*"       to   {pk_valid pk_sof pk_data[*] pk_flag[*]}
  "reg_* in"   from {reg_req reg_write reg_addr[*] reg_wdata[*]}
  "reg_* out"  to   {reg_ack reg_rdata[*]}
  "scan_* in"  from {scan_en scan_in[*]}
  "scan_* out" to   {scan_out[*]}
}
set unbudgeted {clk reg_clk rst_n reg_rst_n}

set grouped {}
foreach {group direction patterns} $strip_groups {
  foreach pattern $patterns {
    if {![llength [get_ports -quiet $pattern]]} { error "FLAT-ERROR no ports $pattern" }
  }
  set ports [get_ports $patterns]
  foreach port $ports { lappend grouped [get_full_name $port] }
  foreach side {max min} {
    worst_path strip $group $side -$direction $ports
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name ni $grouped && $name ni $unbudgeted} {
    error "FLAT-ERROR port $name is in no port group"
  }
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

puts [format "FLAT-WORST setup %.4f" [worst_slack -max]]
puts [format "FLAT-WORST hold %.4f" [worst_slack -min]]

# Clock arrival at each reference register, midway between early and late
foreach {clock name pin} $references {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival $clock]} { error "FLAT-ERROR $clock does not reach $name" }
  puts [format "FLAT-REFERENCE %s %s %.4f" $clock $name \
    [sta::time_sta_ui [lindex [dict get $arrival $clock] 1]]]
}
puts "FLAT-DONE"
exit
