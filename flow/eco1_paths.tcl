# ----------------------------------------------------------------------------
# eco1_paths.tcl    Slack of the paths that the MAD floor touches
# ----------------------------------------------------------------------------

# Runs on a sign-off run folder: its layout, its extraction for one corner
# and the constraints that its timing session applied, derates included.
set run    $::env(RFI_SIGNOFF_RUN)
set corner $::env(RFI_CORNER)
set mode   func
set session $run/timing/$mode/$corner

foreach file [list $run/layout/final.odb $run/parasitics/$corner.spef $session/effective.sdc $session/sta.tcl] {
  if {![file exists $file]} { utl::error FLW 940 "missing sign-off file $file" }
}

# The Liberty files that the sign-off session read
set source [open $session/sta.tcl]
set libraries {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^set ::so::libs (\[list .*\])$} $line -> command]} { set libraries [subst $command] }
}
close $source
if {[llength $libraries] < 2} { utl::error FLW 941 "no Liberty list in $session/sta.tcl" }
foreach library $libraries { read_liberty $library }

read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
read_sdc $session/effective.sdc

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

proc pins {pattern pin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [get_pins -quiet "[$inst getName]/$pin"]
    }
  }
  if {[llength $found] == 0} { utl::error FLW 942 "no register matches $pattern" }
  return $found
}

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1]
  if {[llength $paths] == 0} { return "   none" }
  format "%7.3f" [get_property [lindex $paths 0] slack]
}

set mad_all   [pins {^u_statistics\.mad\[\d+\]\$_DFF} CLK]
set mad_zero  [pins {^u_statistics\.mad\[0\]\$_DFF} CLK]
set mad_upper [pins {^u_statistics\.mad\[([1-9]|1[01])\]\$_DFF} CLK]
set product   [pins {^u_threshold\.product_q\[\d+\]\$_DFF} D]
set low       [pins {^u_threshold\.product_q\[[4-7]\]\$_DFF} D]
set k_high    [pins {^sample_k\[[4-7]\]\$_DFF} CLK]

set groups [list \
  "mad\[0\] to product_q"          [list -from $mad_zero -to $product] \
  "mad\[11:1\] to product_q"       [list -from $mad_upper -to $product] \
  "mad to product_q\[7:4\]"        [list -from $mad_all -to $low] \
  "any path into product_q"        [list -to $product] \
  "any path into product_q\[7:4\]" [list -to $low] \
  "from sample_k\[7:4\]"           [list -from $k_high]]
set nonzero [get_nets -quiet eco1_mad_nonzero]
if {[llength $nonzero] > 0} {
  lappend groups "through the MAD zero test" [list -through $nonzero]
}

puts [format "%-34s %7s %7s" "paths ($corner, $mode)" setup hold]
foreach {label options} $groups {
  puts [format "%-34s %7s %7s" $label [worst max {*}$options] [worst min {*}$options]]
}
