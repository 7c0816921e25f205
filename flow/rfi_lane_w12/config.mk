# ----------------------------------------------------------------------------
# config.mk    Derivative lane flow settings, window of 12
# ----------------------------------------------------------------------------

# The product's lane settings and scripts, with the differences below
include $(RFI_ROOT)/flow/rfi_lane/config.mk

export DESIGN_NAME     = rfi_lane_w12
export DESIGN_NICKNAME = rfi_lane_w12

export FOOTPRINT_TCL       = $(RFI_FLOW)/rfi_lane/pins.tcl
export PRE_FLOORPLAN_TCL   = $(RFI_FLOW)/rfi_lane/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RFI_FLOW)/rfi_lane/macros.tcl
export PDN_TCL             = $(RFI_FLOW)/rfi_lane/pdn.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline at 52% utilization, fixed at the derivative's RTL freeze: 450,307
# um2 of memories and an estimated 164,390 um2 of routed cells (136,011 um2
# placed in the trial placement, times the product's growth of 1.2087 from
# placement to routing), with the strip at 5:1 (doc/physical.rst section 9)
export RFI_LANE_CORE_WIDTH  = 1232.64
export RFI_LANE_CORE_HEIGHT = 956.34

# Memories 0 and 1 face band A, memory 2 stands back to back with memory 1
# and faces band B alone
export RFI_MEMORY_COUNT   = 3
export RFI_MEMORY_ORIENTS = R0 MX R0
