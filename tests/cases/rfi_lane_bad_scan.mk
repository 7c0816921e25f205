# ----------------------------------------------------------------------------
# rfi_lane_bad_scan.mk    Lane settings demanding a ninth scan chain
# ----------------------------------------------------------------------------

# Deliberate test input. The lane has eight scan ports and eight stitched
# chains, so the scan check must refuse a ninth. Every other setting is the
# lane's own.

export DESIGN_NAME        = rfi_lane
export RFI_LANE_CORE_WIDTH  = 1416.96
export RFI_LANE_CORE_HEIGHT = 1103.76
export RFI_MACRO_HALO     = 10.0
export RFI_SCAN_CHAINS    = 9
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
