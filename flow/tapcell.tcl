# ----------------------------------------------------------------------------
# tapcell.tcl    Rows cut around macros and their halos
# ----------------------------------------------------------------------------

# The kit has no tap or end cells, so only the rows are cut
cut_rows -halo_width_x $::env(RFI_MACRO_HALO) -halo_width_y $::env(RFI_MACRO_HALO)
