# ----------------------------------------------------------------------------
# config.mk    Derivative strip flow settings, window of 12
# ----------------------------------------------------------------------------

# The product's strip settings and scripts, with the differences below
include $(RFI_ROOT)/flow/rfi_flagger/config.mk

export DESIGN_NAME     = rfi_flagger_w12
export DESIGN_NICKNAME = rfi_flagger_w12
export RFI_PARTITION   = rfi_lane_w12

export FOOTPRINT_TCL       = $(RFI_FLOW)/rfi_flagger/pins.tcl
export PRE_FLOORPLAN_TCL   = $(RFI_FLOW)/rfi_flagger/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RFI_FLOW)/rfi_flagger/macros.tcl
export PDN_TCL             = $(RFI_FLOW)/rfi_flagger/pdn.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Four lane dies of 1,242.24 x 963.90 um in a row, the channels, the shared
# column and the south band: 5,368.96 x 1,073.90 um, aspect 4.9995
export RFI_STRIP_WIDTH  = 5368.96
export RFI_STRIP_HEIGHT = 1073.90
