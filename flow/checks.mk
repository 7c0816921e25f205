# ----------------------------------------------------------------------------
# checks.mk    Scan and clock checks on the finished levels
# ----------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-bad
.PHONY: clock-report clock-report-lane clock-report-top clock-report-bad clock-report-bad-spef clock-report-bad-gate
.PHONY: check-floorplan-scan check-floorplan-scan-lane check-floorplan-scan-top check-floorplan-scan-bad lane-memory-hold lane-memory-hold-bad
.PHONY: scan-en-report scan-en-report-bad

# These targets read the results as they stand and never start a flow stage.
# A missing result stops the script that needs it.

# ----------------------------------------------------------------------------
# Levels and their configurations
# ----------------------------------------------------------------------------

# The product's levels by default. The checks read the memory count, outline
# and partition from the flow settings, and the design description and mode
# SDCs from the sign-off configuration.
LANE_LEVEL          ?= rfi_lane
TOP_LEVEL           ?= rfi_flagger
LANE_SETTINGS       ?= flow/$(LANE_LEVEL)/config.mk flow/common.mk
TOP_SETTINGS        ?= flow/$(TOP_LEVEL)/config.mk flow/common.mk
LANE_SIGNOFF_CONFIG ?= signoff/$(LANE_LEVEL).toml
TOP_SIGNOFF_CONFIG  ?= signoff/$(TOP_LEVEL).toml

# ----------------------------------------------------------------------------
# Results and work folders
# ----------------------------------------------------------------------------

# Release 1.1 by default. A later release names its own variant, lane views,
# sign-off runs and work folders, so that no earlier result is overwritten.
CHECK_VARIANT    ?= $(ECO_VARIANT)
LANE_CHECK_VIEWS ?= $(LANE_FINAL_VIEWS)
SIGNOFF_OUT      ?= $(FLOW_ROOT)/build/signoff
LANE_SIGNOFF     ?= $(SIGNOFF_OUT)/$(LANE_LEVEL)
TOP_SIGNOFF      ?= $(SIGNOFF_OUT)/$(TOP_LEVEL)

LANE_CHECK_RESULTS := $(LANE_WORK)/results/$(ORFS_PLATFORM)/$(LANE_LEVEL)/$(CHECK_VARIANT)
TOP_CHECK_RESULTS  := $(TOP_WORK)/results/$(ORFS_PLATFORM)/$(TOP_LEVEL)/$(CHECK_VARIANT)

SCAN_WORK        ?= $(FLOW_ROOT)/build/scan
CLOCK_WORK       ?= $(FLOW_ROOT)/build/clock
SCANCHECK_WORK   ?= $(FLOW_ROOT)/build/scancheck
MEMORY_HOLD_WORK ?= $(FLOW_ROOT)/build/memory_hold
SCAN_EN_WORK     ?= $(FLOW_ROOT)/build/scan_en

# The stitch reports its chains beside the placed results. A metal-only
# change keeps them.
LANE_CHAINS := $(subst /results/,/reports/,$(LANE_RESULTS))/scan_chains.txt
TOP_CHAINS  := $(subst /results/,/reports/,$(TOP_RESULTS))/scan_chains.txt

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

SCAN_SHIFT = $(PYTHON) scripts/scan_shift_sim.py --threads 3

scan-shift-lane:
	$(SCAN_SHIFT) --level $(LANE_LEVEL) --settings $(LANE_SETTINGS) --netlist $(LANE_CHECK_RESULTS)/6_final.v \
	  --chains $(LANE_CHAINS) --work $(SCAN_WORK)/$(LANE_LEVEL)

# The top links the lane's final netlist under all four lane instances
scan-shift-top:
	$(SCAN_SHIFT) --level $(TOP_LEVEL) --settings $(TOP_SETTINGS) --netlist $(TOP_CHECK_RESULTS)/6_final.v \
	  --lane-netlist $(LANE_CHECK_RESULTS)/6_final.v \
	  --chains $(TOP_CHAINS) --work $(SCAN_WORK)/$(TOP_LEVEL)

scan-shift: scan-shift-lane scan-shift-top

# A scan input tied low in chain 0 must show up as wrong bits in chain 0
# and nowhere else
SCAN_SHIFT_BAD := $(SCAN_WORK)/$(LANE_LEVEL)_break

scan-shift-bad:
	@mkdir -p $(SCAN_WORK)
	@if $(SCAN_SHIFT) --level $(LANE_LEVEL) --settings $(LANE_SETTINGS) --netlist $(LANE_CHECK_RESULTS)/6_final.v \
	    --chains $(LANE_CHAINS) --break --work $(SCAN_SHIFT_BAD) > $(SCAN_SHIFT_BAD).log 2>&1; then \
	  cat $(SCAN_SHIFT_BAD).log; echo "scan-shift-bad: the broken chain passed"; exit 1; fi
	@grep -q "^scan_shift: FAIL ($(LANE_LEVEL), wrong output in chain 0 from cycle [0-9]*)$$" $(SCAN_SHIFT_BAD).log || \
	  { cat $(SCAN_SHIFT_BAD).log; echo "scan-shift-bad: failed for another reason"; exit 1; }
	@grep "^break:\|^scan_shift:" $(SCAN_SHIFT_BAD).log
	@echo "scan-shift-bad: broken chain refused as expected"

# ----------------------------------------------------------------------------
# Clock insertion delay, skew and clock-pin slew
# ----------------------------------------------------------------------------

# Both reports read sign-off's parasitics of each corner beside the routed
# databases, with the mode constraints
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

CLOCK_REPORT = $(PYTHON) scripts/clock_report.py --constraints $(FLOW_ROOT)/constraints \
	--lane-views $(LANE_CHECK_VIEWS)
CLOCK_LANE   = $(CLOCK_REPORT) --level $(LANE_LEVEL) --settings $(LANE_SETTINGS) \
	--signoff-config $(LANE_SIGNOFF_CONFIG) --odb $(LANE_CHECK_RESULTS)/6_final.odb

clock-report-lane:
	$(CLOCK_LANE) --signoff $(LANE_SIGNOFF) --work $(CLOCK_WORK)/$(LANE_LEVEL)

# The lanes are timed by the routed lane's views
clock-report-top:
	$(CLOCK_REPORT) --level $(TOP_LEVEL) --settings $(TOP_SETTINGS) --signoff-config $(TOP_SIGNOFF_CONFIG) \
	  --odb $(TOP_CHECK_RESULTS)/6_final.odb --signoff $(TOP_SIGNOFF) --work $(CLOCK_WORK)/$(TOP_LEVEL)

clock-report: clock-report-lane clock-report-top

# Each corner's SPEF cut after half of its nets must be refused for the
# drivers that it leaves without parasitics
CLOCK_BAD_SPEF := $(CLOCK_WORK)/$(LANE_LEVEL)_bad_spef

clock-report-bad-spef:
	@mkdir -p $(CLOCK_BAD_SPEF)/signoff/parasitics
	@for corner in $(SIGNOFF_CORNERS); do \
	  spef=$(LANE_SIGNOFF)/parasitics/$$corner.spef; \
	  test -s $$spef || { echo "missing result: $$spef"; exit 1; }; \
	  awk -v nets=$$(grep -c '^\*D_NET' $$spef) '/^\*D_NET/ && ++seen > nets / 2 { exit } { print }' \
	    $$spef > $(CLOCK_BAD_SPEF)/signoff/parasitics/$$corner.spef || exit 1; \
	done
	@if $(CLOCK_LANE) --signoff $(CLOCK_BAD_SPEF)/signoff --work $(CLOCK_BAD_SPEF) > $(CLOCK_BAD_SPEF).log 2>&1; then \
	  cat $(CLOCK_BAD_SPEF).log; echo "clock-report-bad: the cut SPEF was accepted"; exit 1; fi
	@grep -q "^clock_report: FAIL (the sign-off SPEF leaves [0-9]* loaded drivers unannotated" $(CLOCK_BAD_SPEF).log || \
	  { cat $(CLOCK_BAD_SPEF).log; echo "clock-report-bad: the cut SPEF failed for another reason"; exit 1; }
	@tail -n 1 $(CLOCK_BAD_SPEF).log
	@echo "clock-report-bad: cut SPEF refused as expected"

# The first clock gate's clock pin moved onto the clk port's net must fail
# the slew limit at that pin. The SPEF has no route for the moved pin, so
# this case runs on placement estimates throughout.
CLOCK_BAD_GATE := $(CLOCK_WORK)/$(LANE_LEVEL)_bad_gate

clock-report-bad-gate:
	@mkdir -p $(CLOCK_BAD_GATE)
	@if $(CLOCK_LANE) --estimate --break gate --work $(CLOCK_BAD_GATE) > $(CLOCK_BAD_GATE).log 2>&1; then \
	  cat $(CLOCK_BAD_GATE).log; echo "clock-report-bad: the broken clock gate passed"; exit 1; fi
	@gate=$$(sed -n 's/^break: \(.*\) on net .*/\1/p' $(CLOCK_BAD_GATE).log); \
	  test -n "$$gate" && grep "^clock_report: FAIL (clock pin slew above 150 ps at typ " $(CLOCK_BAD_GATE).log | \
	    grep -qF "at clock gate CLK $$gate in " || \
	  { cat $(CLOCK_BAD_GATE).log; echo "clock-report-bad: the broken clock gate failed for another reason"; exit 1; }
	@grep "^break:\|^clock_report:" $(CLOCK_BAD_GATE).log
	@echo "clock-report-bad: broken clock gate refused as expected"

clock-report-bad: clock-report-bad-spef clock-report-bad-gate

# ----------------------------------------------------------------------------
# Scan targets of the floorplan check
# ----------------------------------------------------------------------------

# Chains are traced on the final databases, where the clock tree, the hold
# repair and the ECO have all had their turn, against the stitch's report.
SCAN_CHECK = openroad -python -no_splash -no_init -threads 1 -exit scripts/check_floorplan.py --scan-only

check-floorplan-scan-lane:
	@mkdir -p $(SCANCHECK_WORK)
	set -o pipefail; $(SCAN_CHECK) --level $(LANE_LEVEL) --odb $(LANE_CHECK_RESULTS)/6_final.odb --chains $(LANE_CHAINS) \
	  --settings $(LANE_SETTINGS) 2>&1 | tee $(SCANCHECK_WORK)/$(LANE_LEVEL).txt

check-floorplan-scan-top:
	@mkdir -p $(SCANCHECK_WORK)
	set -o pipefail; $(SCAN_CHECK) --level $(TOP_LEVEL) --odb $(TOP_CHECK_RESULTS)/6_final.odb --chains $(TOP_CHAINS) \
	  --lane-chains $(LANE_CHAINS) --settings $(TOP_SETTINGS) 2>&1 | tee $(SCANCHECK_WORK)/$(TOP_LEVEL).txt

check-floorplan-scan: check-floorplan-scan-lane check-floorplan-scan-top

# A ninth chain over the lane's settings, and a report that lost the last
# link of chain 0, must both be refused
check-floorplan-scan-bad:
	@mkdir -p $(SCANCHECK_WORK)
	@if $(SCAN_CHECK) --level $(LANE_LEVEL) --odb $(LANE_RESULTS)/3_place.odb --chains $(LANE_CHAINS) \
	    --settings $(LANE_SETTINGS) tests/cases/rfi_lane_bad_scan.mk > $(SCANCHECK_WORK)/bad_settings.log 2>&1; then \
	  cat $(SCANCHECK_WORK)/bad_settings.log; echo "check-floorplan-scan-bad: nine chains accepted"; exit 1; fi
	@grep -q "^FAIL chains *RFI_SCAN_CHAINS = 9," $(SCANCHECK_WORK)/bad_settings.log && grep -q "^1 failed$$" $(SCANCHECK_WORK)/bad_settings.log || \
	  { cat $(SCANCHECK_WORK)/bad_settings.log; echo "check-floorplan-scan-bad: chain count miss not reported"; exit 1; }
	awk '$$1 == "link" && $$2 == 0 { last = NR } { line[NR] = $$0 } \
	  END { for (number = 1; number <= NR; number++) if (number != last) print line[number] }' \
	  $(LANE_CHAINS) > $(SCANCHECK_WORK)/short_chains.txt
	@if $(SCAN_CHECK) --level $(LANE_LEVEL) --odb $(LANE_RESULTS)/3_place.odb --chains $(SCANCHECK_WORK)/short_chains.txt \
	    --settings $(LANE_SETTINGS) > $(SCANCHECK_WORK)/bad_report.log 2>&1; then \
	  cat $(SCANCHECK_WORK)/bad_report.log; echo "check-floorplan-scan-bad: short report accepted"; exit 1; fi
	@grep -q "^FAIL chains *traced links .*: 1 mismatches (first chain 0 link " $(SCANCHECK_WORK)/bad_report.log || \
	  { cat $(SCANCHECK_WORK)/bad_report.log; echo "check-floorplan-scan-bad: link miss not reported"; exit 1; }
	@grep -h "^FAIL" $(SCANCHECK_WORK)/bad_settings.log $(SCANCHECK_WORK)/bad_report.log
	@echo "check-floorplan-scan-bad: bad settings and short report refused as expected"

# ----------------------------------------------------------------------------
# Memory input hold of the final lane
# ----------------------------------------------------------------------------

MEMORY_HOLD = $(PYTHON) scripts/memory_hold.py --level $(LANE_LEVEL) --settings $(LANE_SETTINGS) \
	--signoff-config $(LANE_SIGNOFF_CONFIG) --odb $(LANE_CHECK_RESULTS)/6_final.odb \
	--constraints $(FLOW_ROOT)/constraints

lane-memory-hold:
	$(MEMORY_HOLD) --signoff $(LANE_SIGNOFF) --work $(MEMORY_HOLD_WORK)

# The slow and fast SPEFs cut after half of their nets must be refused for
# the drivers that they leave without parasitics
MEMORY_HOLD_BAD := $(MEMORY_HOLD_WORK)/$(LANE_LEVEL)_bad

lane-memory-hold-bad:
	@mkdir -p $(MEMORY_HOLD_BAD)/signoff/parasitics
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  spef=$(LANE_SIGNOFF)/parasitics/$$corner.spef; \
	  test -s $$spef || { echo "missing result: $$spef"; exit 1; }; \
	  awk -v nets=$$(grep -c '^\*D_NET' $$spef) '/^\*D_NET/ && ++seen > nets / 2 { exit } { print }' \
	    $$spef > $(MEMORY_HOLD_BAD)/signoff/parasitics/$$corner.spef || exit 1; \
	done
	@if $(MEMORY_HOLD) --signoff $(MEMORY_HOLD_BAD)/signoff --work $(MEMORY_HOLD_BAD) > $(MEMORY_HOLD_BAD).log 2>&1; then \
	  cat $(MEMORY_HOLD_BAD).log; echo "lane-memory-hold-bad: the cut SPEF was accepted"; exit 1; fi
	@grep -q "^memory_hold: FAIL (the sign-off SPEF leaves [0-9]* loaded drivers unannotated" $(MEMORY_HOLD_BAD).log || \
	  { cat $(MEMORY_HOLD_BAD).log; echo "lane-memory-hold-bad: the cut SPEF failed for another reason"; exit 1; }
	@tail -n 1 $(MEMORY_HOLD_BAD).log
	@echo "lane-memory-hold-bad: cut SPEF refused as expected"

# ----------------------------------------------------------------------------
# scan_en paths in shift
# ----------------------------------------------------------------------------

SCAN_EN_CORNERS := slow_1p08V_125C fast_1p32V_m40C
SCAN_EN_RUNS    := $(LANE_LEVEL):$(LANE_SIGNOFF) $(TOP_LEVEL):$(TOP_SIGNOFF)

# $(call SCAN_EN_REPORT,LEVEL,RUN,CORNER) reads the shift constraints that
# the run recorded, or those of RFI_SHIFT_SDC when it is set
SCAN_EN_REPORT = RFI_SIGNOFF_RUN=$(2) RFI_CORNER=$(3) RFI_PARTITION=$(LANE_LEVEL) \
	RFI_REPORT=$(SCAN_EN_WORK)/$(1)_$(3).rpt openroad -no_splash -no_init -threads 2 -exit \
	-log $(SCAN_EN_WORK)/$(1)_$(3).log scripts/scan_en_report.tcl </dev/null

# Setup and hold from scan_en by endpoint kind, on sign-off's layout and
# parasitics of each level
scan-en-report:
	@mkdir -p $(SCAN_EN_WORK)
	@for pair in $(SCAN_EN_RUNS); do level=$${pair%%:*}; for corner in $(SCAN_EN_CORNERS); do \
	  $(call SCAN_EN_REPORT,$${level},$${pair#*:},$${corner}) > /dev/null || exit 1; \
	  cat $(SCAN_EN_WORK)/$${level}_$${corner}.rpt; \
	done; done

# With scan_en held by case analysis again, no path may be found. The held
# constraints are the lane run's own shift SDC with one line more.
SCAN_EN_HELD_RUN := $(LANE_SIGNOFF)/timing/shift/slow_1p08V_125C/sta.tcl

scan-en-report-bad:
	@mkdir -p $(SCAN_EN_WORK)
	sdc=$$(sed -n 's/^set ::so::sdc \[list "\([^" ]*\)"\]$$/\1/p' $(SCAN_EN_HELD_RUN)); \
	  test -s "$$sdc" || { echo "scan-en-report-bad: no shift SDC named in $(SCAN_EN_HELD_RUN)"; exit 1; }; \
	  { cat $$sdc; echo "set_case_analysis 1 [get_ports scan_en]"; } > $(SCAN_EN_WORK)/held.sdc
	@if RFI_SHIFT_SDC=$(SCAN_EN_WORK)/held.sdc $(call SCAN_EN_REPORT,$(LANE_LEVEL),$(LANE_SIGNOFF),slow_1p08V_125C) \
	    > $(SCAN_EN_WORK)/bad.out 2>&1; then \
	  echo "scan-en-report-bad: a held scan_en was reported"; exit 1; fi
	@grep -q "no timed path from scan_en" $(SCAN_EN_WORK)/$(LANE_LEVEL)_slow_1p08V_125C.log || \
	  { cat $(SCAN_EN_WORK)/bad.out; echo "scan-en-report-bad: failed for another reason"; exit 1; }
	@echo "scan-en-report-bad: held scan_en refused as expected"
