# ----------------------------------------------------------------------------
# rfi_lane_bad.mk    Deliberately bad lane settings for the floorplan check
# ----------------------------------------------------------------------------

# Deliberate test input: the lane may not route on TopMetal1 and its
# outline is fixed at RTL freeze, so the floorplan check must refuse both.

export DESIGN_NAME        = rfi_lane
export RFI_LANE_CORE_WIDTH  = 1200.00
export RFI_LANE_CORE_HEIGHT = 1103.76
export RFI_MACRO_HALO     = 10.0
export RFI_SCAN_CHAINS    = 0
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1
