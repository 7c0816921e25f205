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
if {$released != 4} {
  utl::error FLW 941 "expected 4 memory clock pins, released $released"
}
utl::info FLW 942 "Memory clock pins released from the register tree: $released."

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
