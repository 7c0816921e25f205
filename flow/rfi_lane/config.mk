# ----------------------------------------------------------------------------
# config.mk    Lane partition flow settings
# ----------------------------------------------------------------------------

export DESIGN_NAME     = rfi_lane
export DESIGN_NICKNAME = rfi_lane
export RFI_DESIGN     ?= $(RFI_ROOT)/designs/rfi_lane.json
export SDC_FILE        = $(RFI_ROOT)/constraints/rfi_lane.sdc

include $(RFI_ROOT)/flow/common.mk

# ----------------------------------------------------------------------------
# Memory views
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
# Run-time copies of the kit's views with the A_DOUT load limit mended
export SRAM_LIB_DIR         = $(RFI_ROOT)/build/flow/kit
export ADDITIONAL_LIBS      = $(SRAM_LIB_DIR)/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_LIB_DIR)/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB_DIR)/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB_DIR)/$(SRAM_NAME)_fast_1p32V_m55C.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline at 52% utilization, fixed at RTL freeze: 811,860 um2 of routed
# cells and memories (lane-route-11) over 0.52, on the site and row grid
# (doc/physical.rst section 2.1). The floorplan no longer derives it from a
# synthesis.
export RFI_LANE_CORE_WIDTH  = 1416.96
export RFI_LANE_CORE_HEIGHT = 1103.76
export RFI_LANE_MARGIN    = 5.0
export RFI_MACRO_HALO     = 10.0
# Memories 1 and 2 stand back to back 2 um apart: the kit's memory draws
# Metal2 25 nm inside its edge, so abutted memories break the Metal2
# spacing rule (M2.b) in the merged layout, where the lane's own DRC sees
# each memory as a black box.
export RFI_MACRO_GAP      = 2.0
export RFI_STRIP_ASPECT   = 5.0
export RFI_STRIP_CHANNEL  = 40.0
export RFI_SHARED_COLUMN  = 300.0
export RFI_SOUTH_BAND     = 100.0
export RFI_STRIP_EDGE     = 10.0
export RFI_SCAN_CHAINS    = 8

export RFI_PIN_LAYER      = Metal4
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY      = 0.50
# Memory port registers stay in their pin band, at most RFI_BAND_REACH um
# along it from their pin (flow/rfi_lane/place_bands.tcl)
export POST_GLOBAL_PLACE_TCL = $(RFI_FLOW)/rfi_lane/place_post.tcl
export RFI_BAND_REACH     = 80.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL              = $(RFI_FLOW)/rfi_lane/cts_pre.tcl
export POST_CTS_TCL             = $(RFI_FLOW)/rfi_lane/cts_post.tcl
export RFI_MEMORY_CLOCK_ADVANCE = 0.9
export RFI_MEMORY_CLOCK_BUFFER  = sg13g2_buf_8
# A register clock pin more than RFI_CLOCK_SINK_REACH um from its tree
# buffer, or above RFI_CLOCK_SINK_SLEW ns of slew at the slow corner on the
# placement estimate, gets a buffer of its own (the clock slew limit is 150 ps
# at the typical corner)
export RFI_CLOCK_SINK_BUFFER    = sg13g2_buf_4
export RFI_CLOCK_SINK_REACH     = 200
export RFI_CLOCK_SINK_SLEW      = 0.14

# Sign-off reads the slow corner with 12% more wire capacitance than the
# flow's extraction, so repair keeps that much in reserve.
export SETUP_SLACK_MARGIN       = 0.30
export CAP_MARGIN               = 20
export SLEW_MARGIN              = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL     = $(RFI_FLOW)/rfi_lane/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL    = $(RFI_FLOW)/rfi_lane/route_post.tcl
export RFI_EDGE_DIODE           = sg13g2_antennanp
export RFI_GRT_SETUP_LIMIT      = 0.10
# Hold misses up to 0.10 ns at global route are left to the repair after it
export RFI_GRT_HOLD_LIMIT       = 0.10
export RFI_GRT_HOLD_MARGIN      = 0.05

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL    = $(RFI_FLOW)/rfi_lane/final_post.tcl
