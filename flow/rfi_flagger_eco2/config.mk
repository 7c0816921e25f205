# ----------------------------------------------------------------------------
# config.mk    Mended strip flow settings, release 1.2 lanes
# ----------------------------------------------------------------------------

# The product's strip settings and scripts; only the sources and the lane
# views differ, and both come from the make command line
include $(RFI_ROOT)/flow/rfi_flagger/config.mk

export DESIGN_NICKNAME = rfi_flagger_eco2
