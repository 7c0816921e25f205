# ----------------------------------------------------------------------------
# cts_trunk.tcl    Balanced clk trunk to the lanes and register taps
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set step   $::env(RFI_TRUNK_STEP)
set master [[ord::get_db] findMaster $::env(RFI_TRUNK_BUFFER)]
if {$master eq "NULL"} {
  utl::error FLW 980 "no master $::env(RFI_TRUNK_BUFFER) for the clock trunk"
}
set trunk_y [expr {[$core yMin] / double($dbu) + $::env(RFI_TRUNK_HEIGHT)}]

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend ::rfi_trunk_buffers $name
  return $output
}

# Evenly spaced repeaters from x0 to x1, the last one at x1. Segments of
# equal length get the same count, which keeps mirrored branches equal.
proc trunk_segment {name input x0 x1 y} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $::env(RFI_TRUNK_STEP))))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set net [trunk_buffer ${name}_$index $x $y $net]
  }
  return $net
}

set ::trunk_master $master
set ::rfi_trunk_buffers {}

# ----------------------------------------------------------------------------
# Sinks of the clk port
# ----------------------------------------------------------------------------

set port     [$block findBTerm clk]
set port_net [$port getNet]
set lane_pins {}
set register_pins {}
foreach pin [$port_net getITerms] {
  if {![$pin isInputSignal]} continue
  if {[[[$pin getInst] getMaster] getName] eq $::env(RFI_PARTITION)} {
    set box [$pin getBBox]
    lappend lane_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [$box yMin] $pin]
  } else {
    lappend register_pins $pin
  }
}
set lane_pins [lsort -real -index 0 $lane_pins]
if {[llength $lane_pins] != 4} {
  utl::error FLW 981 "expected 4 lane clock pins on clk, found [llength $lane_pins]"
}

# ----------------------------------------------------------------------------
# Nodes of the H tree
# ----------------------------------------------------------------------------

# West pair, east pair and the centre between them, which is also the
# shared column's tap
set leaf_x [lmap entry $lane_pins { lindex $entry 0 }]
set west_x [expr {([lindex $leaf_x 0] + [lindex $leaf_x 1]) / 2.0}]
set east_x [expr {([lindex $leaf_x 2] + [lindex $leaf_x 3]) / 2.0}]
set centre_x [expr {($west_x + $east_x) / 2.0}]
if {abs(($centre_x - $west_x) - ($east_x - $centre_x)) > 1.0 ||
    abs(([lindex $leaf_x 1] - [lindex $leaf_x 0]) - ([lindex $leaf_x 3] - [lindex $leaf_x 2])) > 1.0} {
  utl::error FLW 982 "lane clock pins at $leaf_x are not symmetric about the shared column"
}

# Port buffer at the pin, then the root segment to the centre
set port_box [$port getBBox]
set port_x [expr {[$core xMin] / double($dbu) + 2.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set root [trunk_buffer clk_trunk_port $port_x $port_y $port_net]
set centre [trunk_segment clk_trunk_root $root $port_x $centre_x $trunk_y]

set west [trunk_segment clk_trunk_west $centre $centre_x $west_x $trunk_y]
set east [trunk_segment clk_trunk_east $centre $centre_x $east_x $trunk_y]
set leaves [list \
  [trunk_segment clk_trunk_leaf0 $west $west_x [lindex $leaf_x 0] $trunk_y] \
  [trunk_segment clk_trunk_leaf1 $west $west_x [lindex $leaf_x 1] $trunk_y] \
  [trunk_segment clk_trunk_leaf2 $east $east_x [lindex $leaf_x 2] $trunk_y] \
  [trunk_segment clk_trunk_leaf3 $east $east_x [lindex $leaf_x 3] $trunk_y]]

# ----------------------------------------------------------------------------
# Lane clock pins
# ----------------------------------------------------------------------------

# Each lane pin gets a buffer of its own just below it
foreach entry $lane_pins leaf $leaves index {0 1 2 3} {
  lassign $entry x pin_y pin
  set lane_net [trunk_buffer clk_trunk_lane$index $x [expr {$pin_y / double($dbu) - 8.0}] $leaf]
  $pin disconnect
  $pin connect $lane_net
}

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------

# Every other sink goes to the nearest node along the strip: the shared
# column's registers to the centre, the rest to the lane leaf beside them.
# The tree builder grows each tap's tree, and the clock tree stage delays
# each tap to the lanes' registers.
set nodes [list centre $centre_x $centre]
foreach x $leaf_x leaf $leaves index {0 1 2 3} {
  lappend nodes leaf$index $x $leaf
}
set tap_sinks {}
foreach pin $register_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set best ""
  foreach {node node_x node_net} $nodes {
    if {$best eq "" || abs($x - $node_x) < $best_distance} {
      set best $node
      set best_distance [expr {abs($x - $node_x)}]
    }
  }
  dict lappend tap_sinks $best $pin
}

set ::rfi_register_taps {}
foreach {node node_x node_net} $nodes {
  if {![dict exists $tap_sinks $node]} continue
  set tap_net [trunk_buffer clk_tap_$node $node_x [expr {$trunk_y + 8.0}] $node_net]
  foreach pin [dict get $tap_sinks $node] {
    $pin disconnect
    $pin connect $tap_net
  }
  dict set ::rfi_register_taps $node [list clk_tap_$node [$tap_net getName] [llength [dict get $tap_sinks $node]]]
  utl::info FLW 983 [format "Register tap %s at x = %.1f um: %d sinks." $node $node_x [llength [dict get $tap_sinks $node]]]
}
if {[llength [$port_net getITerms]] != 1} {
  utl::error FLW 984 "the clk port still drives [llength [$port_net getITerms]] pins after the trunk"
}

# ----------------------------------------------------------------------------
# Tree builder on the taps only
# ----------------------------------------------------------------------------

# With -clk_nets the tree builder grows trees below the taps alone and
# leaves the trunk as built. reg_clk keeps a tree of its own. The buffers
# are sized as in the lane (doc/physical.rst section 5.2).
set clock_nets [lmap {node entry} $::rfi_register_taps { lindex $entry 1 }]
lappend clock_nets [[[$block findBTerm reg_clk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(RFI_CTS_BUFFERS) \
  -root_buf $::env(RFI_CTS_ROOT_BUFFER) \
  -tree_buf $::env(RFI_CTS_TREE_BUFFER) \
  -sink_clustering_buffer $::env(RFI_CTS_LEAF_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -dont_use_dummy_load -clk_nets $clock_nets]
utl::info FLW 985 [format "Clock trunk: %d buffers, centre at x = %.1f um, y = %.1f um." \
  [llength $::rfi_trunk_buffers] $centre_x $trunk_y]
