# ----------------------------------------------------------------------------
# pdn.tcl    Lane grid with supply pins on TopMetal1
# ----------------------------------------------------------------------------

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid
# ----------------------------------------------------------------------------

# Rails on Metal1, joined straight to the TopMetal1 straps, which are the
# lane's supply pins. Metal5 stays over the memories: a strap across the rows
# would stand on rails of the other net and block their via stacks.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid lane -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid lane -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Memory grid
# ----------------------------------------------------------------------------

# The memories' supplies are upright Metal4 pins (VDD!, VDDARRAY!, VSS!),
# which the cell grid never reaches. Metal5 straps cross them.
define_pdn_grid -name memory -macro -cells $::env(SRAM_NAME) \
  -halo $::env(RFI_MACRO_HALO) -grid_over_boundary
add_pdn_stripe  -grid memory -layer Metal5 -width 2.20 -pitch 20.00 -offset 5.00
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}
