# ----------------------------------------------------------------------------
# pins.tcl    Strip pins by interface and edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
set edge  $::env(RFI_STRIP_EDGE)

# Ports by name pattern, bits in ascending order
proc ports_matching {block patterns} {
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend bits [$bterm getName] }
    }
    if {![llength $bits]} {
      utl::error FLW 981 "no strip port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# Pins spread evenly from start to end along one edge
proc place_row {pins layer pitch start end edge_name die_top} {
  set step [expr {floor(abs($end - $start) / ([llength $pins] + 1) / $pitch) * $pitch}]
  set sign [expr {$end > $start ? 1 : -1}]
  set position [expr {round(($start + $sign * $step) / $pitch) * $pitch}]
  foreach pin $pins {
    switch $edge_name {
      north { set location [list $position [expr {$die_top - 0.50}]] ; set size {0.20 1.00} }
      south { set location [list $position 0.50] ; set size {0.20 1.00} }
      west  { set location [list 0.50 $position] ; set size {1.00 0.20} }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $sign * $step}]
  }
}

# ----------------------------------------------------------------------------
# Beamformer in on the north edge, packetizer out on the south edge
# ----------------------------------------------------------------------------

set west $::env(RFI_SHARED_WEST)
set east $::env(RFI_SHARED_EAST)
set north_pins [ports_matching $block {bf_valid bf_sof bf_data*}]
set south_pins [ports_matching $block {pk_valid pk_sof pk_flag* pk_data*}]
place_row $north_pins $::env(RFI_PIN_LAYER_NS) 0.48 $west $east north $die_top
place_row $south_pins $::env(RFI_PIN_LAYER_NS) 0.48 $west $east south $die_top

# ----------------------------------------------------------------------------
# Register port, clocks, resets and scan on the west edge
# ----------------------------------------------------------------------------

# All of them enter the south band, below u_lane0, and run east in it
set west_pins [ports_matching $block {
  scan_en scan_in* scan_out* rst_n clk reg_clk reg_rst_n
  reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*
}]
place_row $west_pins $::env(RFI_PIN_LAYER_EW) 0.42 $edge $::env(RFI_SOUTH_BAND) west $die_top

set placed [expr {[llength $north_pins] + [llength $south_pins] + [llength $west_pins]}]
if {$placed != [llength [$block getBTerms]]} {
  utl::error FLW 982 "[llength [$block getBTerms]] strip ports, $placed placed by interface"
}
