# ----------------------------------------------------------------------------
# rfi_lane_bad.mk    Deliberately bad lane settings for the floorplan check
# ----------------------------------------------------------------------------

# Deliberate test input: the lane may not route on TopMetal1, its outline is
# fixed at RTL freeze and it has eight scan chains, so the floorplan check
# must refuse all three. Every other setting is the lane's own.

include $(RFI_ROOT)/flow/rfi_lane/config.mk

export RFI_LANE_CORE_WIDTH  = 1200.00
export RFI_SCAN_CHAINS      = 0
export MAX_ROUTING_LAYER    = TopMetal1
