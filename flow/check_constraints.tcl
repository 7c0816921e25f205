# ----------------------------------------------------------------------------
# check_constraints.tcl    Stop on an unmatched or missing constraint
# ----------------------------------------------------------------------------

# The written SDC of a stage has dropped every name that matched nothing, so
# the committed file is read again here and any warning counts as a miss.
tee -variable sdc_messages -quiet [list read_sdc $::env(RFI_SDC)]
set sdc_misses [regexp -all -inline -line {^.*WARNING.*$} $sdc_messages]
foreach line $sdc_misses { puts "ERROR: $line" }

tee -variable setup_messages -quiet [list check_setup -verbose \
  -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]

# Until the chains are stitched, a scan output that a lane view drives has no
# timing arc behind it. Those endpoints alone are waived, and listed.
set setup_misses {}
set announced 0
set listed 0
foreach line [split $setup_messages \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Warning: There are (\d+) unconstrained endpoints\.$} $line -> count]} {
    incr announced $count
    continue
  }
  if {[regexp {^\S+$} $line] && $announced > $listed} {
    incr listed
    if {$::env(RFI_SCAN_CHAINS) == 0 && [string match {scan_out\[*\]} $line]} {
      puts "WAIVED: unconstrained $line (scan chains not stitched)"
      continue
    }
  }
  lappend setup_misses $line
}
if {$listed != $announced} {
  lappend setup_misses "$announced unconstrained endpoints announced, $listed listed"
}

# check_setup passes a port that has no delay at all, so every port is looked
# up in the constraints as written: an input needs a delay or a bound from
# it, an output a delay.
set written [file join $::env(OBJECTS_DIR) check_constraints.sdc]
write_sdc -no_timestamp $written
set delayed {}
set stream [open $written]
set statement ""
while {[gets $stream part] >= 0} {
  append statement $part
  if {[string index $statement end] eq "\\"} {
    set statement "[string range $statement 0 end-1] "
    continue
  }
  set ports ""
  if {[regexp {^set_(input|output)_delay\M} $statement]} {
    set ports $statement
  } elseif {[regexp {^set_max_delay\M.* -from (.*)$} $statement -> from]} {
    set to [string first " -to " $from]
    set ports [expr {$to < 0 ? $from : [string range $from 0 $to]}]
  }
  foreach {-> braced bare} [regexp -all -inline {get_ports (?:\{([^\}]*)\}|([^\]\s]+))\]} $ports] {
    lappend delayed {*}$braced {*}$bare
  }
  set statement ""
}
close $stream
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports || $name in $delayed} continue
  lappend setup_misses "port $name has no delay and no bound"
}
foreach line $setup_misses { puts "ERROR: $line" }

if {[llength $sdc_misses] || [llength $setup_misses]} {
  utl::error FLW 961 "constraints incomplete: [llength $sdc_misses] SDC warnings, [llength $setup_misses] check_setup lines"
}
puts "Constraints clean: every endpoint constrained, every name matched"
