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
export ADDITIONAL_LEFS      = $(RFI_LANE_VIEWS)/rfi_lane.lef
export ADDITIONAL_SLOW_LIBS = $(RFI_LANE_VIEWS)/rfi_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(RFI_LANE_VIEWS)/rfi_lane_fast.lib
export ADDITIONAL_TYP_LIBS += $(RFI_LANE_VIEWS)/rfi_lane_typ.lib
export ADDITIONAL_LIBS     += $(RFI_LANE_VIEWS)/rfi_lane_typ.lib
endif

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export RFI_MACRO_HALO     = 10.0
export RFI_STRIP_ASPECT   = 5.0
export RFI_STRIP_CHANNEL  = 40.0
export RFI_SOUTH_BAND     = 100.0
export RFI_STRIP_EDGE     = 10.0
export RFI_SCAN_CHAINS    = 0

export RFI_PIN_LAYER_NS   = Metal4
export RFI_PIN_LAYER_EW   = Metal3
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY      = 0.55
