# ----------------------------------------------------------------------------
# rfi_lane_bad.mk    Deliberately bad lane settings for the floorplan check
# ----------------------------------------------------------------------------

# Deliberate test input: the lane may not route on TopMetal1 and its
# utilization target is 52%, so the floorplan check must refuse both.

export DESIGN_NAME        = rfi_lane
export RFI_UTILIZATION    = 0.70
export RFI_MACRO_HALO     = 10.0
export RFI_SCAN_CHAINS    = 0
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1
