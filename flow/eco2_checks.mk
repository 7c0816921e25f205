# ----------------------------------------------------------------------------
# eco2_checks.mk    Own checks on the mended strip
# ----------------------------------------------------------------------------

# Each target runs the check of the same name on the release 1.2 lane and
# the mended strip, with work folders of its own. The scripts take the
# strip's module name as its level, and its results, chains, settings and
# sign-off run from the variables below.

# ----------------------------------------------------------------------------
# Results and work folders
# ----------------------------------------------------------------------------

ECO2_LANE_NAME    := $(LANE_LEVEL)_eco1
ECO2_TOP_WORK     := $(FLOW_ROOT)/build/$(ECO2_LEVEL)
ECO2_TOP_RESULTS  := $(ECO2_TOP_WORK)/results/$(ORFS_PLATFORM)/$(ECO2_LEVEL)
ECO2_LANE_SIGNOFF ?= build/signoff/$(ECO2_LANE_NAME)
ECO2_TOP_SIGNOFF  ?= build/signoff/$(ECO2_LEVEL)
ECO2_FLAT         ?= build/flat/eco2
ECO2_HANDOFF      ?= build/handoff_eco2
ECO2_XSIM_WORK    ?= build/xsim_eco2
ECO2_TOP_SETTINGS := flow/$(ECO2_LEVEL)/config.mk flow/common.mk

# Scan, clock, memory hold and scan_en
ECO2_SETTINGS := CHECK_VARIANT=$(ECO1_VARIANT) LANE_CHECK_VIEWS=$(LANE_ECO1_VIEWS) \
	TOP_CHECK_RESULTS=$(ECO2_TOP_RESULTS)/$(ECO_VARIANT) TOP_CHAINS=$(ECO2_TOP_WORK)/reports/$(ORFS_PLATFORM)/$(ECO2_LEVEL)/base/scan_chains.txt \
	TOP_SETTINGS="$(ECO2_TOP_SETTINGS)" \
	LANE_SIGNOFF=$(ECO2_LANE_SIGNOFF) TOP_SIGNOFF=$(ECO2_TOP_SIGNOFF) \
	LANE_SIGNOFF_CONFIG=signoff/$(ECO2_LANE_NAME).toml TOP_SIGNOFF_CONFIG=signoff/$(ECO2_LEVEL).toml \
	SCAN_WORK=$(FLOW_ROOT)/build/scan_eco2 CLOCK_WORK=$(FLOW_ROOT)/build/clock_eco2 \
	SCANCHECK_WORK=$(FLOW_ROOT)/build/scancheck_eco2 MEMORY_HOLD_WORK=$(FLOW_ROOT)/build/memory_hold_eco2 \
	SCAN_EN_WORK=$(FLOW_ROOT)/build/scan_en_eco2

# Power split
ECO2_SETTINGS += POWER_LANE=$(ECO2_LANE_SIGNOFF) POWER_TOP=$(ECO2_TOP_SIGNOFF) POWER_WORK=build/power_eco2

# Hand-off
ECO2_SETTINGS += HANDOFF=$(ECO2_HANDOFF) \
	HANDOFF_LANE_RESULTS=$(HANDOFF_BUILD)/$(LANE_LEVEL)/results/$(ORFS_PLATFORM)/$(LANE_LEVEL)/$(ECO1_VARIANT) \
	HANDOFF_TOP_RESULTS=$(HANDOFF_BUILD)/$(ECO2_LEVEL)/results/$(ORFS_PLATFORM)/$(ECO2_LEVEL)/$(ECO_VARIANT) \
	HANDOFF_LANE_VIEWS=$(HANDOFF_BUILD)/$(LANE_LEVEL)/eco1_views HANDOFF_FLAT=$(ECO2_FLAT) \
	HANDOFF_LANE_SIGNOFF=$(ECO2_LANE_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(ECO2_TOP_SIGNOFF) \
	HANDOFF_LANE_CONFIG=signoff/$(ECO2_LANE_NAME).toml HANDOFF_TOP_CONFIG=signoff/$(ECO2_LEVEL).toml

# ----------------------------------------------------------------------------
# Checks on the mended strip
# ----------------------------------------------------------------------------

ECO2_RERUN := scan-shift scan-shift-bad check-floorplan-scan clock-report clock-report-bad \
	lane-memory-hold lane-memory-hold-bad power-split power-split-bad \
	scan-en-report scan-en-report-bad handoff handoff-bad

.PHONY: $(addprefix eco2-,$(ECO2_RERUN)) eco2-reset-xsim eco2-reset-xsim-bad eco2-check-floorplan-top flat-timing-eco2

$(addprefix eco2-,$(ECO2_RERUN)): eco2-%:
	$(MAKE) --no-print-directory $* $(ECO2_SETTINGS)

# The placed strip against the floorplan and scan targets
eco2-check-floorplan-top:
	$(FLOORPLAN_CHECK) --level $(TOP_LEVEL) --odb $(ECO2_TOP_RESULTS)/base/3_place.odb --settings $(ECO2_TOP_SETTINGS)

# ----------------------------------------------------------------------------
# Reset simulation and flat timing
# ----------------------------------------------------------------------------

# The patched sources in build/eco2 are read as they stand
ECO2_XSIM = $(PYTHON) scripts/reset_xsim.py --design designs/$(ECO2_LEVEL).json --work $(ECO2_XSIM_WORK)

eco2-reset-xsim:
	$(ECO2_XSIM)

# A netlist with the reset of the reg_ack flip-flop cut must fail
eco2-reset-xsim-bad:
	@mkdir -p $(ECO2_XSIM_WORK)
	@if $(ECO2_XSIM) --break > $(ECO2_XSIM_WORK)/bad.log 2>&1; then \
	  echo "reset_xsim passed on a broken reset"; exit 1; \
	fi
	@grep -q "reg_ack = x" $(ECO2_XSIM_WORK)/bad.log && echo "reset_xsim: broken reset detected"

flat-timing-eco2:
	$(FLAT_TIMING) --threads 4 --corners slow,typ,fast --top-config signoff/$(ECO2_LEVEL).toml \
	  --lane-run $(ECO2_LANE_SIGNOFF) --top-run $(ECO2_TOP_SIGNOFF) --out $(ECO2_FLAT)

# ----------------------------------------------------------------------------
# Sign-off list
# ----------------------------------------------------------------------------

# Flat timing runs ahead of the others, since the hand-off ships its report
ECO2_CHECKS := flat-timing-eco2 eco2-scan-shift eco2-scan-shift-bad eco2-reset-xsim eco2-reset-xsim-bad \
	eco2-check-floorplan-top eco2-check-floorplan-scan eco2-clock-report eco2-clock-report-bad \
	eco2-lane-memory-hold eco2-lane-memory-hold-bad eco2-power-split eco2-power-split-bad \
	eco2-scan-en-report eco2-scan-en-report-bad eco2-handoff eco2-handoff-bad
