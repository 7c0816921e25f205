# ----------------------------------------------------------------------------
# pdn.tcl    Strip grid fed from the TopMetal2 ends
# ----------------------------------------------------------------------------

# Supply connections, lanes included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strip grid
# ----------------------------------------------------------------------------

# TopMetal1 serves the top's own rows and stops at the lanes, whose abstract
# blocks it. TopMetal2 crosses the whole strip and reaches the west and east
# edges, where the chip grid feeds it.
define_pdn_grid -name strip -voltage_domains CORE -pins TopMetal2
add_pdn_stripe  -grid strip -layer Metal1    -width 0.44  -followpins
add_pdn_stripe  -grid strip -layer TopMetal1 -width 2.20  -pitch 75.60 -offset 13.60
add_pdn_stripe  -grid strip -layer TopMetal2 -width 10.00 -pitch 60.00 -offset 20.00 \
  -extend_to_boundary
add_pdn_connect -grid strip -layers {Metal1 TopMetal1}
add_pdn_connect -grid strip -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# The lanes' supply pins are their TopMetal1 straps, so the strip's TopMetal2
# only needs vias down to them
define_pdn_grid -name lanes -macro -cells $::env(RFI_PARTITION) -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}
