# ----------------------------------------------------------------------------
# eco1_checks.mk    Own checks on the release 1.2 levels
# ----------------------------------------------------------------------------

# Each target runs the release 1.1 check of the same name on the release 1.2
# results, with work folders of its own. As at release 1.1, only the
# floorplan checks of the placed databases wait on their flow stamps.

# ----------------------------------------------------------------------------
# Release 1.2 results and work folders
# ----------------------------------------------------------------------------

# Release 1.2 of each level has a sign-off configuration and a design
# description of its own, named after the level
LANE_LEVEL        ?= rfi_lane
TOP_LEVEL         ?= rfi_flagger
ECO1_LANE_NAME    := $(LANE_LEVEL)_eco1
ECO1_TOP_NAME     := $(TOP_LEVEL)_eco1
ECO1_LANE_SIGNOFF ?= build/signoff/$(ECO1_LANE_NAME)
ECO1_TOP_SIGNOFF  ?= build/signoff/$(ECO1_TOP_NAME)
ECO1_FLAT         ?= build/flat/eco1
ECO1_HANDOFF      ?= build/handoff_eco1
ECO1_XSIM_WORK    ?= build/xsim_eco1
ECO1_TOP_DESIGN   := designs/$(ECO1_TOP_NAME).json

# Scan, clock, memory hold and scan_en
ECO1_SETTINGS := CHECK_VARIANT=$(ECO1_VARIANT) LANE_CHECK_VIEWS=$(LANE_ECO1_VIEWS) \
	LANE_SIGNOFF=$(ECO1_LANE_SIGNOFF) TOP_SIGNOFF=$(ECO1_TOP_SIGNOFF) \
	LANE_SIGNOFF_CONFIG=signoff/$(ECO1_LANE_NAME).toml TOP_SIGNOFF_CONFIG=signoff/$(ECO1_TOP_NAME).toml \
	SCAN_WORK=$(FLOW_ROOT)/build/scan_eco1 CLOCK_WORK=$(FLOW_ROOT)/build/clock_eco1 \
	SCANCHECK_WORK=$(FLOW_ROOT)/build/scancheck_eco1 MEMORY_HOLD_WORK=$(FLOW_ROOT)/build/memory_hold_eco1 \
	SCAN_EN_WORK=$(FLOW_ROOT)/build/scan_en_eco1

# Power split
ECO1_SETTINGS += POWER_LANE=$(ECO1_LANE_SIGNOFF) POWER_TOP=$(ECO1_TOP_SIGNOFF) POWER_WORK=build/power_eco1

# Hand-off
ECO1_SETTINGS += HANDOFF=$(ECO1_HANDOFF) HANDOFF_VARIANT=$(ECO1_VARIANT) \
	HANDOFF_LANE_VIEWS=$(HANDOFF_BUILD)/$(LANE_LEVEL)/eco1_views HANDOFF_FLAT=$(ECO1_FLAT) \
	HANDOFF_LANE_SIGNOFF=$(ECO1_LANE_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(ECO1_TOP_SIGNOFF) \
	HANDOFF_LANE_CONFIG=signoff/$(ECO1_LANE_NAME).toml HANDOFF_TOP_CONFIG=signoff/$(ECO1_TOP_NAME).toml

# ----------------------------------------------------------------------------
# Checks of release 1.1 on release 1.2
# ----------------------------------------------------------------------------

ECO1_RERUN := scan-shift scan-shift-bad check-floorplan-scan clock-report clock-report-bad \
	lane-memory-hold lane-memory-hold-bad power-split power-split-bad \
	scan-en-report scan-en-report-bad handoff handoff-bad

.PHONY: $(addprefix eco1-,$(ECO1_RERUN)) eco1-reset-xsim eco1-reset-xsim-bad
.PHONY: eco1-check-floorplan eco1-check-floorplan-top eco1-check-floorplan-routed

$(addprefix eco1-,$(ECO1_RERUN)): eco1-%:
	$(MAKE) --no-print-directory $* $(ECO1_SETTINGS)

# The metal-only change leaves the placed databases as they were
eco1-check-floorplan: check-floorplan
eco1-check-floorplan-top: check-floorplan-top

# The routed lane of release 1.2 against the utilization target
eco1-check-floorplan-routed: $(LANE_STAMPS)/$(ECO1_VARIANT).done
	$(FLOORPLAN_CHECK) --level $(LANE_LEVEL) --odb $(LANE_ECO1_RESULTS)/6_final.odb \
	  --chains $(subst /results/,/reports/,$(LANE_RESULTS))/scan_chains.txt \
	  --settings $(LANE_SETTINGS)

# ----------------------------------------------------------------------------
# Reset simulation of the changed sources
# ----------------------------------------------------------------------------

# The patched sources in build/eco1 are read as they stand. Making them here
# (eco1-tree) would first empty that folder, with whatever else it holds.
ECO1_XSIM = $(PYTHON) scripts/reset_xsim.py --design $(ECO1_TOP_DESIGN) --work $(ECO1_XSIM_WORK)

eco1-reset-xsim:
	$(ECO1_XSIM)

# A netlist with the reset of the reg_ack flip-flop cut must fail
eco1-reset-xsim-bad:
	@mkdir -p $(ECO1_XSIM_WORK)
	@if $(ECO1_XSIM) --break > $(ECO1_XSIM_WORK)/bad.log 2>&1; then \
	  echo "reset_xsim passed on a broken reset"; exit 1; \
	fi
	@grep -q "reg_ack = x" $(ECO1_XSIM_WORK)/bad.log && echo "reset_xsim: broken reset detected"

# ----------------------------------------------------------------------------
# Sign-off list
# ----------------------------------------------------------------------------

# In the order of the release's own checks. Flat timing (flat-timing-eco1)
# runs ahead of them, since the hand-off ships its report.
ECO1_CHECKS := eco1-scan-shift eco1-scan-shift-bad eco1-reset-xsim eco1-reset-xsim-bad \
	eco1-check-floorplan eco1-check-floorplan-routed eco1-check-floorplan-top eco1-check-floorplan-scan \
	eco1-clock-report eco1-clock-report-bad eco1-lane-memory-hold eco1-lane-memory-hold-bad \
	eco1-power-split eco1-power-split-bad eco1-scan-en-report eco1-scan-en-report-bad eco1-handoff eco1-handoff-bad
