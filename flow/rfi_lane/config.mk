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
# Memory column from north to south: memories 0 and 1 face band A, 2 and 3
# face band B
export RFI_MEMORY_COUNT   = 4
export RFI_MEMORY_ORIENTS = R0 MX R0 MX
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

# Tree built from the sinks (doc/physical.rst section 5.2)
export RFI_CTS_BUFFERS          = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export RFI_CTS_ROOT_BUFFER      = sg13g2_buf_8
export RFI_CTS_TREE_BUFFER      = sg13g2_buf_4
export RFI_CTS_LEAF_BUFFER      = sg13g2_buf_4
export CTS_CLUSTER_DIAMETER     = 100
export CTS_BUF_DISTANCE         = 200
export RFI_CTS_GATE_CLUSTER_SIZE     = 2
export RFI_CTS_GATE_CLUSTER_DIAMETER = 40

# Memory clocks: repeaters from the clk port to each band, then small delay
# stages and one small stage for each memory pin
export RFI_MEMORY_CLOCK_ADVANCE  = 0.9
export RFI_MEMORY_CLOCK_REPEATER = sg13g2_buf_8
export RFI_MEMORY_CLOCK_STEP     = 500
export RFI_MEMORY_CLOCK_BUFFER   = sg13g2_buf_2
export RFI_MEMORY_CLOCK_PIN_BUFFERS = sg13g2_buf_1 sg13g2_buf_4
# The ECO's repair pass delays the band that leads more, once routed, until
# the bands lead within RFI_MEMORY_CLOCK_BALANCE of each other
export RFI_ECO_CLOCK_TCL        = $(RFI_FLOW)/rfi_lane/eco_memory_clock.tcl
export RFI_MEMORY_CLOCK_BALANCE = 0.05
export RFI_MEMORY_CLOCK_LIMIT   = 12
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
# Sign-off's fast corner read 7 ps less hold than the flow's repair left
export HOLD_SLACK_MARGIN        = 0.08
export CAP_MARGIN               = 20
export SLEW_MARGIN              = 20

# Spare gates for metal-only changes, one set every RFI_SPARE_PITCH um
export RFI_SPARE_PITCH          = 100
export RFI_SPARE_CELLS          = sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_a21oi_1 \
                                  sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4 \
                                  sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_a21oi_1 \
                                  sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4
export RFI_SPARE_TIE            = sg13g2_tielo
export RFI_SPARE_TIE_LOADS      = 7

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL     = $(RFI_FLOW)/rfi_lane/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL    = $(RFI_FLOW)/rfi_lane/route_post.tcl
export RFI_EDGE_DIODE           = sg13g2_antennanp
export RFI_GRT_SETUP_LIMIT      = 0.10
# Hold misses up to 0.10 ns at global route are left to the repair after it
export RFI_GRT_HOLD_LIMIT       = 0.10
export RFI_GRT_HOLD_MARGIN      = 0.08

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL    = $(RFI_FLOW)/rfi_lane/final_post.tcl
