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
