# ----------------------------------------------------------------------------
# selftest.tcl    Stage checks shown to stop on bad input
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(RFI_ROOT)/build/flow/kit
set sram     RM_IHPSG13_1P_512x64_c2_bm_bist
set work     $::env(RFI_ROOT)/build/flow/selftest
file mkdir $work

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit/${sram}_fast_1p32V_m55C.lib
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(RESULTS)/3_place.sdc

set ::env(RFI_FLOW) $::env(RFI_ROOT)/flow
set ::env(RFI_SCAN_CHAINS) 0
set ::env(RFI_CELLS_PLACED) 1
set ::env(OBJECTS_DIR) $work
set failures 0

# Each case must stop its check with the error that the flow stops on
proc expect_stop {name script code} {
  global failures
  if {[catch {uplevel #0 $script} message]} {
    if {[string match "*$code*" $message]} {
      puts "PASS $name: stopped with $code"
      return
    }
    puts "FAIL $name: stopped, but with $message"
  } else {
    puts "FAIL $name: accepted"
  }
  incr failures
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clean database passes
# ----------------------------------------------------------------------------

set ::env(RFI_SDC) $::env(RFI_ROOT)/constraints/rfi_lane.sdc
foreach check {check_constraints check_macros check_supply} {
  if {[catch {source $::env(RFI_FLOW)/$check.tcl} message]} {
    puts "FAIL $check on the placed lane: $message"
    incr failures
  } else {
    puts "PASS $check on the placed lane"
  }
}

# ----------------------------------------------------------------------------
# A constraint that matches nothing
# ----------------------------------------------------------------------------

set bad_sdc [open $work/unmatched.sdc w]
puts $bad_sdc "set_input_delay -clock clk 1.0 \[get_ports no_such_port\]"
close $bad_sdc
set ::env(RFI_SDC) $work/unmatched.sdc
expect_stop "unmatched constraint" {source $::env(RFI_FLOW)/check_constraints.tcl} FLW-0961

# ----------------------------------------------------------------------------
# An unconstrained endpoint
# ----------------------------------------------------------------------------

set empty_sdc [open $work/empty.sdc w]
puts $empty_sdc "# no constraints"
close $empty_sdc
set ::env(RFI_SDC) $work/empty.sdc
unset_output_delay -clock clk [get_ports out_flag]
expect_stop "unconstrained endpoint" {source $::env(RFI_FLOW)/check_constraints.tcl} FLW-0961
read_sdc $::env(RESULTS)/3_place.sdc

# ----------------------------------------------------------------------------
# An illegal macro
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram} { set memory $inst ; break }
}
set origin [$memory getLocation]
$memory setPlacementStatus PLACED
$memory setLocation [expr {[lindex $origin 0] + 3}] [lindex $origin 1]
expect_stop "macro off grid, not fixed" {source $::env(RFI_FLOW)/check_macros.tcl} FLW-0941
$memory setLocation {*}$origin
$memory setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# An unconnected supply pin
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { set cell $inst ; break }
}
set supply [$cell findITerm VDD]
set net [$supply getNet]
$supply disconnect
expect_stop "unconnected supply pin" {source $::env(RFI_FLOW)/check_supply.tcl} FLW-0951
$supply connect $net

puts "selftest: $failures failed"
if {$failures} { exit 1 }
