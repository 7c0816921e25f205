# ----------------------------------------------------------------------------
# handoff.mk    Views of both signed-off levels for the chip
# ----------------------------------------------------------------------------

.PHONY: handoff handoff-bad lane-pins check-budgets

# These targets read the results as they stand and never start a flow stage.
# The build root holds the same layout as build/, so that a frozen copy of a
# signed-off build can stand in for it.
HANDOFF_BUILD        ?= build
HANDOFF              ?= build/handoff
HANDOFF_CONSTRAINTS  ?= constraints
HANDOFF_FLAT         ?= $(HANDOFF_BUILD)/flat/run
HANDOFF_THREADS      := 3
PYTHON               ?= python3

# The product's levels and release 1.1 by default. The manifest takes each
# level's name, database, mode SDCs and the lane views under the strip from
# the sign-off configurations, and fails unless the copies below are those
# files.
LANE_LEVEL           ?= rfi_lane
TOP_LEVEL            ?= rfi_flagger
HANDOFF_VARIANT      ?= eco
HANDOFF_LANE_VIEWS   ?= $(HANDOFF_BUILD)/$(LANE_LEVEL)/final_views
HANDOFF_LANE_SIGNOFF ?= $(HANDOFF_BUILD)/signoff/$(LANE_LEVEL)
HANDOFF_TOP_SIGNOFF  ?= $(HANDOFF_BUILD)/signoff/$(TOP_LEVEL)
HANDOFF_LANE_CONFIG  ?= signoff/$(LANE_LEVEL).toml
HANDOFF_TOP_CONFIG   ?= signoff/$(TOP_LEVEL).toml

# Lane budgets: every set is shipped, and the last is the one that the
# lane's sign-off configuration states
HANDOFF_BUDGETS       ?= constraints/budgets/$(LANE_LEVEL)_v1.csv constraints/budgets/$(LANE_LEVEL)_v2.csv
HANDOFF_BUDGET_CONFIG ?= signoff/$(LANE_LEVEL).toml

# Run names of the signed-off databases, for the manifest and the pin table
LANE_RUN ?=
TOP_RUN  ?=

HANDOFF_LANE_RESULTS ?= $(HANDOFF_BUILD)/$(LANE_LEVEL)/results/ihp-sg13g2/$(LANE_LEVEL)/$(HANDOFF_VARIANT)
HANDOFF_TOP_RESULTS  ?= $(HANDOFF_BUILD)/$(TOP_LEVEL)/results/ihp-sg13g2/$(TOP_LEVEL)/$(HANDOFF_VARIANT)
handoff_results = $(if $(filter $(1),$(LANE_LEVEL)),$(HANDOFF_LANE_RESULTS),$(HANDOFF_TOP_RESULTS))
HANDOFF_WORK         := $(HANDOFF)/work
HANDOFF_BAD          := $(HANDOFF)-bad
HANDOFF_CORNERS      := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_SESSION       = openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_MANIFEST      = $(PYTHON) scripts/handoff_manifest.py --build $(HANDOFF_BUILD) \
	--constraints $(HANDOFF_CONSTRAINTS) --flat $(HANDOFF_FLAT) \
	--lane-config $(HANDOFF_LANE_CONFIG) --top-config $(HANDOFF_TOP_CONFIG) \
	--lane-signoff $(HANDOFF_LANE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	--lane-run $(LANE_RUN) --top-run $(TOP_RUN) --budgets $(HANDOFF_BUDGETS)

# ----------------------------------------------------------------------------
# Copies of the signed-off files
# ----------------------------------------------------------------------------

# $(call handoff_copy,LEVEL,SIGNOFF,CONFIG) ships the level's layout, the
# parasitics that its sign-off run extracted and the mode constraints that
# its configuration names, as LEVEL_MODE.sdc
define handoff_copy
	cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(call handoff_results,$(1))/6_final.sdc $(HANDOFF)/$(1)/$(1)_flow.sdc
	set -o pipefail; $(PYTHON) scripts/levels.py --mode-sdcs $(3) --constraints $(HANDOFF_CONSTRAINTS) | \
	  while read mode sdc; do cp $$sdc $(HANDOFF)/$(1)/$(1)_$$mode.sdc || exit 1; done
	for pair in $(HANDOFF_CORNERS); do \
	  cp $(2)/parasitics/$${pair#*:}.spef $(HANDOFF)/$(1)/$(1)_$${pair%%:*}.spef || exit 1; \
	done
endef

# $(call handoff_netlists,LEVEL)
define handoff_netlists
	RFI_ODB=$(call handoff_results,$(1))/6_final.odb RFI_HANDOFF_DIR=$(HANDOFF)/$(1) RFI_HANDOFF_STEP=netlist \
	  $(HANDOFF_SESSION) -log $(HANDOFF_WORK)/$(1)_netlist.log flow/write_handoff.tcl </dev/null
endef

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The strip's abstract comes from write_abstract_lef in a session of its own,
# as the stock abstract stage writes the lane's. Running that stage would
# write into the strip's results folder and put a timing model of several
# corners beside it. The strip's views time the lanes by the shipped lane
# views, one session a corner.
handoff:
	@test -n "$(HANDOFF)" || { echo "handoff: HANDOFF is empty"; exit 1; }
	@test -n "$(LANE_RUN)" -a -n "$(TOP_RUN)" || { echo "handoff: name the signed-off runs, LANE_RUN=... TOP_RUN=..."; exit 1; }
	rm -rf $(HANDOFF)/$(LANE_LEVEL) $(HANDOFF)/$(TOP_LEVEL) $(HANDOFF)/flat $(HANDOFF)/budgets $(HANDOFF_WORK) $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF)/$(LANE_LEVEL) $(HANDOFF)/$(TOP_LEVEL) $(HANDOFF)/flat $(HANDOFF)/budgets $(HANDOFF_WORK)

	$(call handoff_copy,$(LANE_LEVEL),$(HANDOFF_LANE_SIGNOFF),$(HANDOFF_LANE_CONFIG))
	$(call handoff_copy,$(TOP_LEVEL),$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_CONFIG))
	cp $(HANDOFF_LANE_VIEWS)/$(LANE_LEVEL).lef $(foreach corner,slow typ fast,$(HANDOFF_LANE_VIEWS)/$(LANE_LEVEL)_$(corner).lib) \
	  $(HANDOFF)/$(LANE_LEVEL)/

	$(call handoff_netlists,$(LANE_LEVEL))
	$(call handoff_netlists,$(TOP_LEVEL))
	RFI_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb RFI_HANDOFF_DIR=$(HANDOFF)/$(TOP_LEVEL) RFI_HANDOFF_STEP=abstract \
	  $(HANDOFF_SESSION) -log $(HANDOFF_WORK)/$(TOP_LEVEL)_abstract.log flow/write_handoff.tcl </dev/null
	for corner in slow typ fast; do \
	  RFI_ROOT=$(CURDIR) RFI_LEVEL=$(TOP_LEVEL) RFI_VIEWS_SDC=$(CURDIR)/constraints/rfi_flagger.sdc RFI_CORNER=$$corner \
	    RFI_PARTITION=$(LANE_LEVEL) RFI_LANE_VIEWS=$(HANDOFF)/$(LANE_LEVEL) \
	    RESULTS=$(HANDOFF_TOP_RESULTS) VIEWS=$(HANDOFF_WORK) \
	    $(HANDOFF_SESSION) -log $(HANDOFF_WORK)/views_$$corner.log flow/write_views.tcl </dev/null || exit 1; \
	  cp $(HANDOFF_WORK)/$(TOP_LEVEL)_$$corner.lib $(HANDOFF)/$(TOP_LEVEL)/ || exit 1; \
	done

	cp $(HANDOFF_FLAT)/flat_timing.txt $(foreach run,func_slow func_fast shift_slow shift_fast,$(HANDOFF_FLAT)/$(run).log) $(HANDOFF)/flat/
	$(PYTHON) scripts/check_budgets.py --budget $(lastword $(HANDOFF_BUDGETS)) --config $(HANDOFF_BUDGET_CONFIG)
	cp $(HANDOFF_BUDGETS) $(HANDOFF)/budgets/

	$(HANDOFF_MANIFEST) --handoff $(HANDOFF)

# A lane abstract with one pin moved by a track must be refused, since it is
# not the abstract that the strip's sign-off read
handoff-bad: handoff
	rm -rf $(HANDOFF_BAD)
	cp -al $(HANDOFF) $(HANDOFF_BAD)
	perl -pe 'if (!$$moved && s/RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)/sprintf("RECT  %.3f %s %.3f %s", $$1 + 0.48, $$2, $$3 + 0.48, $$4)/e) { $$moved = 1 }' \
	  $(HANDOFF)/$(LANE_LEVEL)/$(LANE_LEVEL).lef > $(HANDOFF_BAD)/$(LANE_LEVEL).lef.moved
	mv $(HANDOFF_BAD)/$(LANE_LEVEL).lef.moved $(HANDOFF_BAD)/$(LANE_LEVEL)/$(LANE_LEVEL).lef
	@! cmp -s $(HANDOFF)/$(LANE_LEVEL)/$(LANE_LEVEL).lef $(HANDOFF_BAD)/$(LANE_LEVEL)/$(LANE_LEVEL).lef || \
	  { echo "handoff-bad: the abstract was not changed"; exit 1; }
	@if $(HANDOFF_MANIFEST) --handoff $(HANDOFF_BAD) > $(HANDOFF_BAD).log 2>&1; then \
	  cat $(HANDOFF_BAD).log; echo "handoff-bad: the moved pin was accepted"; exit 1; fi
	@grep -q "^FAIL $(LANE_LEVEL)/$(LANE_LEVEL).lef differs from .*/$(LANE_LEVEL).lef that the strip's sign-off read$$" $(HANDOFF_BAD).log || \
	  { cat $(HANDOFF_BAD).log; echo "handoff-bad: failed for another reason"; exit 1; }
	@test ! -e $(HANDOFF_BAD)/MANIFEST || { echo "handoff-bad: a manifest was written"; exit 1; }
	@grep "^FAIL\|^handoff:" $(HANDOFF_BAD).log
	@echo "handoff-bad: moved lane pin refused as expected"

# ----------------------------------------------------------------------------
# Lane pin table and budgets
# ----------------------------------------------------------------------------

# The strip's database gives the lanes' orientations. With PIN_TOP_ODB empty
# the table states those of the floorplan.
PIN_TOP_ODB   ?= $(HANDOFF_TOP_RESULTS)/6_final.odb
LANE_PINS_DOC ?= doc/lane_pins.rst

lane-pins:
	@test -n "$(LANE_RUN)" || { echo "lane-pins: name the run of the lane database, LANE_RUN=..."; exit 1; }
	openroad -python -no_splash -no_init -threads 1 -exit scripts/pin_order.py --level $(LANE_LEVEL) \
	  --odb $(HANDOFF_LANE_RESULTS)/6_final.odb $(if $(PIN_TOP_ODB),--top-odb $(PIN_TOP_ODB)) \
	  --run $(LANE_RUN) --out $(LANE_PINS_DOC)

check-budgets:
	$(PYTHON) scripts/check_budgets.py --budget $(lastword $(HANDOFF_BUDGETS)) --config $(HANDOFF_BUDGET_CONFIG)
