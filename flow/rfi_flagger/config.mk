# ----------------------------------------------------------------------------
# config.mk    Top strip flow settings
# ----------------------------------------------------------------------------

export DESIGN_NAME     = rfi_flagger
export DESIGN_NICKNAME = rfi_flagger
export RFI_DESIGN     ?= $(RFI_ROOT)/designs/rfi_flagger.json
export SDC_FILE        = $(RFI_ROOT)/constraints/rfi_flagger.sdc

include $(RFI_ROOT)/flow/common.mk

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------

# Synthesis takes the lane as a black box. The placed lane's abstract and
# timing views are read from the floorplan on.
# The memory's typical view only names the macro, whose wrapper the lane's
# sources bring along.
export RFI_PARTITION        = rfi_lane
export SYNTH_BLACKBOXES     = $(RFI_PARTITION)
export ADDITIONAL_LIBS      = $(RFI_ROOT)/build/flow/kit/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(RFI_ROOT)/build/flow/kit/$(SRAM_NAME)_typ_1p20V_25C.lib
ifneq ($(RFI_LANE_VIEWS),)
export ADDITIONAL_LEFS      = $(RFI_LANE_VIEWS)/$(RFI_PARTITION).lef
export ADDITIONAL_SLOW_LIBS = $(RFI_LANE_VIEWS)/$(RFI_PARTITION)_slow.lib
export ADDITIONAL_FAST_LIBS = $(RFI_LANE_VIEWS)/$(RFI_PARTITION)_fast.lib
export ADDITIONAL_TYP_LIBS += $(RFI_LANE_VIEWS)/$(RFI_PARTITION)_typ.lib
export ADDITIONAL_LIBS     += $(RFI_LANE_VIEWS)/$(RFI_PARTITION)_typ.lib
endif

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Strip outline at 5:1 around the lane outline, fixed at RTL freeze
# (doc/physical.rst section 2.1)
export RFI_STRIP_WIDTH    = 6106.24
export RFI_STRIP_HEIGHT   = 1221.32
export RFI_SHARED_COLUMN  = 300.0
export RFI_MACRO_HALO     = 10.0
export RFI_STRIP_CHANNEL  = 40.0
export RFI_SOUTH_BAND     = 100.0
export RFI_STRIP_EDGE     = 10.0
export RFI_SCAN_CHAINS    = 8
# Lane chain lengths, from the lane's own stitch
export RFI_LANE_SCAN_REPORT ?= $(RFI_ROOT)/build/$(RFI_PARTITION)/reports/ihp-sg13g2/$(RFI_PARTITION)/base/scan_chains.txt

export RFI_PIN_LAYER_NS   = Metal4
export RFI_PIN_LAYER_EW   = Metal3
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY      = 0.55

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL               = $(RFI_FLOW)/rfi_flagger/cts_pre.tcl
export POST_CTS_TCL              = $(RFI_FLOW)/rfi_flagger/cts_post.tcl
# The clk trunk runs from the west pin along the south band, RFI_TRUNK_HEIGHT
# above the core edge, as an H tree to the four lane pins and the shared
# column (flow/rfi_flagger/cts_trunk.tcl). The tree builder grows only the
# register taps, which are then delayed to the lanes' registers.
export RFI_TRUNK_BUFFER          = sg13g2_buf_8
export RFI_TRUNK_STEP            = 300.0
export RFI_TRUNK_HEIGHT          = 40.0
export RFI_TAP_DELAY_BUFFER      = sg13g2_buf_2
# Tap trees sized from their sinks as in the lane
export RFI_CTS_BUFFERS           = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export RFI_CTS_ROOT_BUFFER       = sg13g2_buf_8
export RFI_CTS_TREE_BUFFER       = sg13g2_buf_4
export RFI_CTS_LEAF_BUFFER       = sg13g2_buf_4
export CTS_CLUSTER_DIAMETER      = 100
# At 300 um the H trees of the two middle taps of the mended strip put 16
# and 32 buffers on one driver, over the fanout limit of 8; at 200 um none
export CTS_BUF_DISTANCE          = 200
export RFI_TAP_DELAY_LIMIT       = 60
export RFI_TAP_DELAY_COLUMNS     = 8
# The ECO's repair pass delays the early lane pins by resizing the trunk
# buffers of each lane alone, with no pin above RFI_LANE_PIN_SLEW ns at slow
export RFI_ECO_CLOCK_TCL         = $(RFI_FLOW)/rfi_flagger/eco_lane_pins.tcl
export RFI_LANE_PIN_BUFFERS      = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
export RFI_LANE_PIN_SLEW         = 0.15
export RFI_PORT_REPEATER         = sg13g2_buf_8
export RFI_PORT_REPEATER_STEP    = 400.0
export SETUP_SLACK_MARGIN        = 0.20
# Sign-off's fast corner read 4 ps less hold than the flow's repair left
export HOLD_SLACK_MARGIN         = 0.08
export CAP_MARGIN                = 20
export SLEW_MARGIN               = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL      = $(RFI_FLOW)/rfi_flagger/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL     = $(RFI_FLOW)/rfi_flagger/route_post.tcl
export RFI_EDGE_DIODE            = sg13g2_antennanp
export RFI_GRT_SETUP_LIMIT       = 0.10
export RFI_GRT_HOLD_LIMIT        = 0.10
export SKIP_INCREMENTAL_REPAIR   = 1
export SKIP_ANTENNA_REPAIR       = 1
export RFI_GRT_PLACE_WINDOW      = 1200

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL     = $(RFI_FLOW)/rfi_flagger/final_post.tcl
# The routed lane's layout is merged into the strip's
export RFI_LANE_GDS             ?= $(RFI_ROOT)/build/$(RFI_PARTITION)/results/$(PLATFORM)/$(RFI_PARTITION)/eco/6_final.gds
export ADDITIONAL_GDS            = $(RFI_LANE_GDS)
