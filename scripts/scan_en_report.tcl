# ----------------------------------------------------------------------------
# scan_en_report.tcl    scan_en paths in shift from sign-off's run
# ----------------------------------------------------------------------------

# Reads the layout, views, parasitics and shift constraints that sign-off's
# run of a level recorded, one corner a session. RFI_SHIFT_SDC replaces the
# run's constraints, and RFI_PARTITION names the lane at the top.
set run       $::env(RFI_SIGNOFF_RUN)
set corner    $::env(RFI_CORNER)
set partition $::env(RFI_PARTITION)

set command [glob -nocomplain $run/timing/shift/$corner/sta.tcl]
if {$command eq ""} {
  puts "ERROR scan_en report: no shift timing of $corner in $run"
  exit 1
}
set source [open $command]
set text [read $source]
close $source
if {![regexp {set ::so::libs \[list ([^\]]*)\]} $text -> libraries] ||
    ![regexp {set ::so::odb "([^"]+)"} $text -> database] ||
    ![regexp {set ::so::spef "([^"]+)"} $text -> parasitics] ||
    ![regexp {set ::so::sdc \[list ([^\]]*)\]} $text -> constraints]} {
  puts "ERROR scan_en report: $command does not name its libraries, layout, parasitics and constraints"
  exit 1
}
set constraints [lmap file $constraints { string trim $file "\"" }]
if {[info exists ::env(RFI_SHIFT_SDC)]} { set constraints [list $::env(RFI_SHIFT_SDC)] }
if {![llength $constraints]} {
  puts "ERROR scan_en report: no shift constraints"
  exit 1
}
foreach library $libraries {
  set library [string trim $library "\""]
  if {![file exists $library]} {
    puts "ERROR scan_en report: missing Liberty $library"
    exit 1
  }
  read_liberty $library
}
foreach file [list $database $parasitics {*}$constraints] {
  if {![file exists $file]} {
    puts "ERROR scan_en report: missing $file"
    exit 1
  }
}
read_db $database
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $parasitics] 1]
read_spef $parasitics
sta::set_path_divider /
set ::clock_tree_built 1
foreach file $constraints { read_sdc $file }
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Endpoints by kind
# ----------------------------------------------------------------------------

proc endpoint_kind {pin} {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  if {[string match sg13g2_*lgcp* $cell]} { return "clock gate $port" }
  if {[string match RM_IHPSG13_* $cell]} { return "memory $port" }
  if {$cell eq $::partition} { return "lane $port" }
  if {$port eq "RESET_B"} { return "reset pin" }
  if {$port eq "SCE"} { return "scan flip-flop SCE" }
  return "$cell $port"
}

set report [open $::env(RFI_REPORT) w]
puts $report "scan_en paths in shift, $corner, [file tail $run]"
puts $report [format "  %-26s %-6s %9s %12s  %s" kind check endpoints "worst (ns)" "worst endpoint"]
set total 0
foreach {check side} {setup max hold min} {
  set worst {}
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    set kind [endpoint_kind $pin]
    dict incr counts "$kind $check"
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack [get_full_name $pin]]
    }
    incr total
  }
  foreach kind [lsort [dict keys $worst]] {
    lassign [dict get $worst $kind] slack pin
    puts $report [format "  %-26s %-6s %9d %12.3f  %s" $kind $check [dict get $counts "$kind $check"] $slack $pin]
  }
}
close $report
if {$total == 0} {
  puts "ERROR scan_en report: no timed path from scan_en at $corner"
  exit 1
}
puts "scan_en report: $total endpoints at $corner"
