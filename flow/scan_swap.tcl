# ----------------------------------------------------------------------------
# scan_swap.tcl    Scan flip-flops in place of plain ones
# ----------------------------------------------------------------------------

# Runs before the grid is built, because the swap fails on IHP once the grid
# exists. Chains are stitched after placement, so until then every scan
# input holds its own flip-flop's output, which keeps function and timing
# closed without a chain.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Synchronizer wrappers from the netlist hierarchy
# ----------------------------------------------------------------------------

# A wrapper is a module whose name holds "sync" and that instantiates no
# other module. Its flip-flops stay plain, so that no chain passes through a
# synchronizer stage.
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set children [dict create]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*module\s+([^\s(]+)} $line -> module]} {
    dict set children $module {}
  } elseif {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> cell name]} {
    # Escaped netlist names read back with escaped brackets in the database
    set name [string map {[ \\[ ] \\]} [string trimleft $name \\]]
    dict lappend children $module [list $cell $name]
  }
}
close $netlist

proc wrapper_paths {children module prefix} {
  set paths {}
  foreach child [dict get $children $module] {
    lassign $child cell name
    if {![dict exists $children $cell]} continue
    set path [expr {$prefix eq "" ? $name : "$prefix/$name"}]
    set leaf 1
    foreach grandchild [dict get $children $cell] {
      if {[dict exists $children [lindex $grandchild 0]]} { set leaf 0 }
    }
    if {[string match *sync* $cell] && $leaf} {
      lappend paths $path
    } else {
      lappend paths {*}[wrapper_paths $children $cell $path]
    }
  }
  return $paths
}
set wrappers [wrapper_paths $children $::env(DESIGN_NAME) ""]
puts "Synchronizer wrappers kept plain: [llength $wrappers]"
foreach path $wrappers { puts "  $path" }

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set scan_twin [dict create]
foreach pair $::env(RFI_SCAN_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain [$db findMaster $scan]
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 921 "no scan_en net in [$block getName]"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twin $plain]} continue

  set name [$inst getName]
  set in_wrapper 0
  foreach path $wrappers {
    if {[string first "$path/" $name] == 0} { set in_wrapper 1 }
  }
  if {$in_wrapper} {
    incr kept
    continue
  }

  # swapMaster refuses a master with more pins, so the flip-flop is rebuilt
  # under its own name with the same connections
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [dict get $scan_twin $plain] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }

  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$inst findITerm Q] connect $output
  }
  [$inst findITerm SCD] connect $output
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "Scan flip-flops: $swapped swapped, $kept synchronizer stages kept plain"
if {$swapped == 0} {
  utl::error FLW 923 "no flip-flop was swapped for a scan flip-flop"
}
