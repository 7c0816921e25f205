# ----------------------------------------------------------------------------
# pins.tcl    Lane signal pins on the south edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set pitch 0.48

# The logic column starts east of the macro column and its halo
set sram_width [expr {double([[[ord::get_db] findMaster $::env(SRAM_NAME)] getWidth]) / $dbu}]
set column_west [expr {double([$core xMin]) / $dbu + $sram_width + 2 * $::env(RFI_MACRO_HALO)}]
set column_east [expr {double([$core xMax]) / $dbu - $::env(RFI_MACRO_HALO)}]

# West to east: scan in, inputs, clock, outputs, scan out
set order {
  scan_en scan_in rst_n in_valid in_first in_seed in_warm in_sample in_group
  cfg_sample_k clk out_median_valid out_median out_stored_median
  out_flag_valid out_flag out_sample scan_out
}
set pins {}
foreach name $order {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {$bterm_name eq $name || [string match "${name}\\\[*" $bterm_name]} {
      lappend bits $bterm_name
    }
  }
  set bits [lsort -dictionary $bits]
  if {![llength $bits]} {
    utl::error FLW 911 "lane port $name not found"
  }
  lappend pins {*}$bits
}
if {[llength $pins] != [llength [$block getBTerms]]} {
  utl::error FLW 912 "[llength [$block getBTerms]] lane ports, [llength $pins] placed by name"
}

set step [expr {floor(($column_east - $column_west) / ([llength $pins] - 1) / $pitch) * $pitch}]
set x [expr {ceil($column_west / $pitch) * $pitch}]
foreach pin $pins {
  place_pin -pin_name $pin -layer $::env(RFI_PIN_LAYER) -location [list $x 0.50] \
    -pin_size {0.20 1.00} -force_to_die_boundary
  set x [expr {$x + $step}]
}
