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
link_design rfi_flagger

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
foreach lane $lanes {
  set cell [get_cells -quiet $lane]
  if {![llength $cell] || [get_property $cell ref_name] ne "rfi_lane"} {
    error "FLAT-ERROR no instance $lane of rfi_lane"
  }
  if {![llength [get_cells -quiet $lane/*]]} {
    error "FLAT-ERROR $lane is a black box"
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach lane $::lanes {
    read_spef -path $lane $::env(FLAT_LANE_SPEF)
  }
}

# With a built tree, the SDC places its port delays at the register nearest
# the mean clock arrival. Read the parasitics before it so that the choice
# sees real wires, and once more after it because set_load in the SDC is
# timed wrongly until the parasitics are read again.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
  read_parasitics
}
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
read_parasitics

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
# Worst slack through each lane port group
# ----------------------------------------------------------------------------

foreach lane $lanes {
  foreach group {in_* cfg_* out_* rst_n scan_*} {
    set pins [get_pins -quiet $lane/$group]
    if {![llength $pins]} { error "FLAT-ERROR no pins $lane/$group" }
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -through $pins -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $ends]} {
        puts "FLAT-SLACK $lane $group $check none - -"
        continue
      }
      set worst [lindex $ends 0]
      foreach end $ends {
        if {[get_property $end slack] < [get_property $worst slack]} { set worst $end }
      }
      puts [format "FLAT-SLACK %s %s %s %.4f %s %s" $lane $group $check \
        [get_property $worst slack] \
        [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]]]
    }
  }
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------

puts [format "FLAT-WORST setup %.4f" [worst_slack -max]]
puts [format "FLAT-WORST hold %.4f" [worst_slack -min]]
puts "FLAT-DONE"
exit
