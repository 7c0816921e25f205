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

export RFI_UTILIZATION    = 0.52
export RFI_UTIL_TOLERANCE = 0.03
export RFI_CELL_ALLOWANCE = 0.15
export RFI_LANE_MARGIN    = 5.0
export RFI_MACRO_HALO     = 10.0
export RFI_MACRO_GAP      = 0.0
export RFI_STRIP_ASPECT   = 5.0
export RFI_STRIP_CHANNEL  = 40.0
export RFI_SHARED_COLUMN  = 300.0
export RFI_SOUTH_BAND     = 100.0
export RFI_STRIP_EDGE     = 10.0
export RFI_SCAN_CHAINS    = 0

export RFI_PIN_LAYER      = Metal4
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY      = 0.50
