# ----------------------------------------------------------------------------
# rfi_lane_bad_scan.mk    Lane settings demanding a ninth scan chain
# ----------------------------------------------------------------------------

# Deliberate test input, read after a lane's own settings. The lanes have
# eight scan ports and eight stitched chains, so the scan check must refuse
# a ninth.

export RFI_SCAN_CHAINS = 9
