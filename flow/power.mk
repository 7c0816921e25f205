# ----------------------------------------------------------------------------
# power.mk    Power by kind of cell from the sign-off runs
# ----------------------------------------------------------------------------

.PHONY: power-split power-split-report power-split-bad

# These targets read the sign-off outputs as they stand and run no sign-off.
POWER_RUNS  ?= build/signoff
POWER_LANE  ?= $(POWER_RUNS)/rfi_lane
POWER_TOP   ?= $(POWER_RUNS)/rfi_flagger
POWER_WORK  ?= build/power
POWER_SPLIT  = $(PYTHON) scripts/power_split.py --lane $(POWER_LANE) --top $(POWER_TOP)

# Release targets in mW, the same at release 1.2
POWER_LIMITS := --limit rfi_lane:total=14.9 --limit rfi_lane:clock=4.3 \
  --limit rfi_flagger:total=75.7 --limit rfi_flagger:own=15.1 --limit rfi_flagger:own_clock=5.3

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
POWER_BAD := $(POWER_WORK)/bad/rfi_lane

power-split-bad:
	@test -s $(POWER_LANE)/power/instances.tsv || { echo "missing result: $(POWER_LANE)/power/instances.tsv"; exit 1; }
	@mkdir -p $(POWER_BAD)/power
	cp $(POWER_LANE)/report.json $(POWER_BAD)/report.json
	awk -F '\t' '!dropped && $$1 ~ /^clkbuf_/ { dropped = 1; next } { print }' \
	  $(POWER_LANE)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	@if $(PYTHON) scripts/power_split.py --lane-only --lane $(POWER_BAD) --out $(POWER_WORK)/bad > $(POWER_WORK)/bad.log 2>&1; then \
	  cat $(POWER_WORK)/bad.log; echo "power-split-bad: the short instances.tsv was accepted"; exit 1; fi
	@grep -q "^power_split: FAIL (rfi_lane: the sum over kinds, .* differs from sign-off's power_mw" $(POWER_WORK)/bad.log || \
	  { cat $(POWER_WORK)/bad.log; echo "power-split-bad: failed for another reason"; exit 1; }
	@cat $(POWER_WORK)/bad.log
	@echo "power-split-bad: short instances.tsv refused as expected"
