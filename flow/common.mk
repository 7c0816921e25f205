# ----------------------------------------------------------------------------
# common.mk    Flow settings shared by both levels
# ----------------------------------------------------------------------------

export PLATFORM                 = ihp-sg13g2
export RFI_FLOW                 = $(RFI_ROOT)/flow
export RFI_SDC                  = $(SDC_FILE)
export SRAM_NAME                = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_DIR                 = $(PLATFORM_HOME)/ihp-sg13g2

# Sources from the design description
export VERILOG_FILES = $(foreach file,$(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(RFI_DESIGN)),$(RFI_ROOT)/$(file))
export SYNTH_HDL_FRONTEND       = slang
export SYNTH_CANONICALIZE_TCL   = $(RFI_FLOW)/synth_canonical.tcl

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export CORNERS                  = slow fast
export LOAD_ADDITIONAL_FILES    = 0

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export ABC_AREA                 = 1
export SYNTH_INSBUF             = 0
export SYNTH_REPEATABLE_BUILD   = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export REMOVE_ABC_BUFFERS       = 1
export MAKE_TRACKS              = $(RFI_FLOW)/make_tracks.tcl
export FASTROUTE_TCL            = $(RFI_FLOW)/fastroute.tcl
export FOOTPRINT_TCL            = $(RFI_FLOW)/$(DESIGN_NAME)/pins.tcl
export PRE_FLOORPLAN_TCL        = $(RFI_FLOW)/$(DESIGN_NAME)/floorplan.tcl
export POST_FLOORPLAN_TCL       = $(RFI_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL      = $(RFI_FLOW)/$(DESIGN_NAME)/macros.tcl
export POST_MACRO_PLACE_TCL     = $(RFI_FLOW)/check_macros.tcl
export TAPCELL_TCL              = $(RFI_FLOW)/tapcell.tcl
export PDN_TCL                  = $(RFI_FLOW)/$(DESIGN_NAME)/pdn.tcl
export POST_PDN_TCL             = $(RFI_FLOW)/check_supply.tcl

# Scan twin of every flip-flop that the netlist can hold
export RFI_SCAN_MAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                      sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Timing-driven placement strips every buffer first, scan enable tree included
export GPL_TIMING_DRIVEN        = 0
export GPL_ROUTABILITY_DRIVEN   = 1
# Chains are stitched by placement, and the constraints checked on the
# stitched netlist
export POST_GLOBAL_PLACE_TCL    = $(RFI_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL    = $(RFI_FLOW)/place_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree and after
# ----------------------------------------------------------------------------

export CTS_CLUSTER_SIZE         = 8
export CTS_BUF_DISTANCE         = 100
export SKIP_CTS_REPAIR_TIMING   = 1
export HOLD_SLACK_MARGIN        = 0.05
export FILL_CELLS               = sg13g2_fill_1 sg13g2_fill_2
