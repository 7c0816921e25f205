# ----------------------------------------------------------------------------
# cts_pre.tcl    Memory clock pins off the register tree
# ----------------------------------------------------------------------------

# The memories are clocked about 0.9 ns ahead of their band registers, so
# their clock pins are taken off the net here and hung on an early tap of
# the built tree by cts_post.tcl.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set released 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_NAME)} continue
  set clock_pin [$inst findITerm A_CLK]
  if {[$clock_pin getNet] ne $clock_net} {
    utl::error FLW 940 "[$inst getName]/A_CLK is not on the clk port's net before the clock tree"
  }
  $clock_pin disconnect
  incr released
}
if {$released != $::env(RFI_MEMORY_COUNT)} {
  utl::error FLW 941 "expected $::env(RFI_MEMORY_COUNT) memory clock pins, released $released"
}
utl::info FLW 942 "Memory clock pins released from the register tree: $released."

# ----------------------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------------------

# Repair at placement can string rebuffer cells one behind the other, each
# driving only the next: 14 of them took 1.6 ns on a lane path that sign-off
# then failed by 0.048 ns (make-signoff-4). Chains of 6 or more are removed
# here, before the tree and any parasitics estimate (remove_buffers stops
# with EST-0104 after one), and the repair after the tree buffers the path
# again. The cells are named, because remove_buffers with no names strips
# every buffer.
proc single_load {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]] > 0} {
    return "NULL"
  }
  set loads [lmap pin [[$output getNet] getITerms] { if {![$pin isInputSignal]} continue; set pin }]
  if {[llength $loads] != 1} { return "NULL" }
  [lindex $loads 0] getInst
}

proc chain_link {inst} {
  expr {[string match rebuffer* [$inst getName]] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]}
}

set chain_cells {}
foreach inst [$block getInsts] {
  if {![chain_link $inst]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [chain_link [$driver getInst]] && [single_load [$driver getInst]] eq $inst} continue
  set chain {}
  set member $inst
  while {1} {
    set next [single_load $member]
    if {$next eq "NULL" || ![chain_link $next]} break
    lappend chain [$member getName]
    set member $next
  }
  if {[llength $chain] >= 6} { lappend chain_cells {*}$chain }
}
if {[llength $chain_cells] > 0} {
  remove_buffers {*}$chain_cells
}
utl::info FLW 958 "Buffer chain cells removed: [llength $chain_cells]."

# ----------------------------------------------------------------------------
# Tree builder settings
# ----------------------------------------------------------------------------

# Without a buffer list the builder takes the strongest buffer for every
# stage. The leaf drives 8 flip-flops within a cluster, the tree buffer one
# segment of wire to the next level, and the root the trunk of each tree
# (doc/physical.rst section 5.2). Each clock gate gets a leaf net shared with
# at most one close neighbour, so that no gate's clock pin hangs on a long
# net. Dummy loads are left out, since they only add clock power.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(RFI_CTS_BUFFERS) \
  -root_buf $::env(RFI_CTS_ROOT_BUFFER) \
  -tree_buf $::env(RFI_CTS_TREE_BUFFER) \
  -sink_clustering_buffer $::env(RFI_CTS_LEAF_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -macro_clustering_size $::env(RFI_CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(RFI_CTS_GATE_CLUSTER_DIAMETER) \
  -dont_use_dummy_load]
utl::info FLW 947 "Clock tree settings: $::env(CTS_ARGS)"
