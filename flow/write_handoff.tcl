# ----------------------------------------------------------------------------
# write_handoff.tcl    Abstract or netlists of a final database
# ----------------------------------------------------------------------------

read_db $::env(RFI_ODB)
set block [ord::get_db_block]
set level [$block getName]
set out   $::env(RFI_HANDOFF_DIR)

switch $::env(RFI_HANDOFF_STEP) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }
  netlist {
    # Fill, tap and decap masters have no signal pin and stay out of both
    # netlists, as in the sign-off's own export
    set physical {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
      }
      if {!$signals} { lappend physical [$master getName] }
    }
    set physical [lsort -unique $physical]
    write_verilog -remove_cells $physical $out/$level.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/${level}_pg.v
  }
  default {
    utl::error FLW 860 "unknown step $::env(RFI_HANDOFF_STEP)"
  }
}
utl::info FLW 861 "Wrote the $::env(RFI_HANDOFF_STEP) of $level."
