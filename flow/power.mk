# ----------------------------------------------------------------------------
# power.mk    Power by kind of cell from the sign-off runs
# ----------------------------------------------------------------------------

.PHONY: power-split power-split-report power-split-bad

# These targets read the sign-off outputs as they stand and run no sign-off.
# Each run's report names its level.
LANE_LEVEL  ?= rfi_lane
TOP_LEVEL   ?= rfi_flagger
POWER_RUNS  ?= build/signoff
POWER_LANE  ?= $(POWER_RUNS)/$(LANE_LEVEL)
POWER_TOP   ?= $(POWER_RUNS)/$(TOP_LEVEL)
POWER_WORK  ?= build/power
POWER_SPLIT  = $(PYTHON) scripts/power_split.py --lane $(POWER_LANE) --top $(POWER_TOP)

# Release targets in mW, the same at release 1.2
POWER_LIMITS ?= --limit $(LANE_LEVEL):total=14.9 --limit $(LANE_LEVEL):clock=4.3 \
  --limit $(TOP_LEVEL):total=75.7 --limit $(TOP_LEVEL):own=15.1 --limit $(TOP_LEVEL):own_clock=5.3

# ----------------------------------------------------------------------------
# Split and limits
# ----------------------------------------------------------------------------

power-split:
	$(POWER_SPLIT) $(POWER_LIMITS) --out $(POWER_WORK)

power-split-report:
	$(POWER_SPLIT) --out $(POWER_WORK)

# The lane's instances.tsv without its first clock tree buffer must miss
# sign-off's power_mw. A buffer is dropped because a fill cell row carries no
# power and would not show.
POWER_BAD := $(POWER_WORK)/bad/$(LANE_LEVEL)

power-split-bad:
	@test -s $(POWER_LANE)/power/instances.tsv || { echo "missing result: $(POWER_LANE)/power/instances.tsv"; exit 1; }
	@mkdir -p $(POWER_BAD)/power
	cp $(POWER_LANE)/report.json $(POWER_BAD)/report.json
	awk -F '\t' '!dropped && $$1 ~ /^clkbuf_/ { dropped = 1; next } { print }' \
	  $(POWER_LANE)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	@if $(PYTHON) scripts/power_split.py --lane-only --lane $(POWER_BAD) --out $(POWER_WORK)/bad > $(POWER_WORK)/bad.log 2>&1; then \
	  cat $(POWER_WORK)/bad.log; echo "power-split-bad: the short instances.tsv was accepted"; exit 1; fi
	@grep -q "^power_split: FAIL ($(LANE_LEVEL): the sum over kinds, .* differs from sign-off's power_mw" $(POWER_WORK)/bad.log || \
	  { cat $(POWER_WORK)/bad.log; echo "power-split-bad: failed for another reason"; exit 1; }
	@cat $(POWER_WORK)/bad.log
	@echo "power-split-bad: short instances.tsv refused as expected"
