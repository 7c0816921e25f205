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

# Release 1.1 by default. The manifest takes each level's database and the
# lane views under the strip from the sign-off configurations, and fails
# unless the copies below are those files.
HANDOFF_VARIANT      ?= eco
HANDOFF_LANE_VIEWS   ?= $(HANDOFF_BUILD)/rfi_lane/final_views
HANDOFF_LANE_SIGNOFF ?= $(HANDOFF_BUILD)/signoff/rfi_lane
HANDOFF_TOP_SIGNOFF  ?= $(HANDOFF_BUILD)/signoff/rfi_flagger
HANDOFF_LANE_CONFIG  ?= signoff/rfi_lane.toml
HANDOFF_TOP_CONFIG   ?= signoff/rfi_flagger.toml

# Run names of the signed-off databases, for the manifest and the pin table
LANE_RUN ?=
TOP_RUN  ?=

handoff_results = $(HANDOFF_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(HANDOFF_VARIANT)
HANDOFF_LANE_RESULTS := $(call handoff_results,rfi_lane)
HANDOFF_TOP_RESULTS  := $(call handoff_results,rfi_flagger)
HANDOFF_WORK         := $(HANDOFF)/work
HANDOFF_BAD          := $(HANDOFF)-bad
HANDOFF_CORNERS      := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_SESSION       = openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_MANIFEST      = $(PYTHON) scripts/handoff_manifest.py --build $(HANDOFF_BUILD) \
	--constraints $(HANDOFF_CONSTRAINTS) --flat $(HANDOFF_FLAT) \
	--lane-config $(HANDOFF_LANE_CONFIG) --top-config $(HANDOFF_TOP_CONFIG) \
	--lane-signoff $(HANDOFF_LANE_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	--lane-run $(LANE_RUN) --top-run $(TOP_RUN)

# ----------------------------------------------------------------------------
# Copies of the signed-off files
# ----------------------------------------------------------------------------

# $(call handoff_copy,LEVEL,SIGNOFF) ships the level's layout, the parasitics
# that its sign-off run extracted and the constraints that it read
define handoff_copy
	cp $(call handoff_results,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(call handoff_results,$(1))/6_final.sdc $(HANDOFF)/$(1)/$(1)_flow.sdc
	cp $(HANDOFF_CONSTRAINTS)/$(1)_func.sdc $(HANDOFF_CONSTRAINTS)/$(1)_shift.sdc $(HANDOFF)/$(1)/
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
	rm -rf $(HANDOFF)/rfi_lane $(HANDOFF)/rfi_flagger $(HANDOFF)/flat $(HANDOFF)/budgets $(HANDOFF_WORK) $(HANDOFF)/MANIFEST
	mkdir -p $(HANDOFF)/rfi_lane $(HANDOFF)/rfi_flagger $(HANDOFF)/flat $(HANDOFF)/budgets $(HANDOFF_WORK)

	$(call handoff_copy,rfi_lane,$(HANDOFF_LANE_SIGNOFF))
	$(call handoff_copy,rfi_flagger,$(HANDOFF_TOP_SIGNOFF))
	cp $(HANDOFF_LANE_VIEWS)/rfi_lane.lef $(foreach corner,slow typ fast,$(HANDOFF_LANE_VIEWS)/rfi_lane_$(corner).lib) $(HANDOFF)/rfi_lane/

	$(call handoff_netlists,rfi_lane)
	$(call handoff_netlists,rfi_flagger)
	RFI_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb RFI_HANDOFF_DIR=$(HANDOFF)/rfi_flagger RFI_HANDOFF_STEP=abstract \
	  $(HANDOFF_SESSION) -log $(HANDOFF_WORK)/rfi_flagger_abstract.log flow/write_handoff.tcl </dev/null
	for corner in slow typ fast; do \
	  RFI_ROOT=$(CURDIR) RFI_LEVEL=rfi_flagger RFI_CORNER=$$corner RFI_LANE_VIEWS=$(HANDOFF)/rfi_lane \
	    RESULTS=$(HANDOFF_TOP_RESULTS) VIEWS=$(HANDOFF_WORK) \
	    $(HANDOFF_SESSION) -log $(HANDOFF_WORK)/views_$$corner.log flow/write_views.tcl </dev/null || exit 1; \
	  cp $(HANDOFF_WORK)/rfi_flagger_$$corner.lib $(HANDOFF)/rfi_flagger/ || exit 1; \
	done

	cp $(HANDOFF_FLAT)/flat_timing.txt $(foreach run,func_slow func_fast shift_slow shift_fast,$(HANDOFF_FLAT)/$(run).log) $(HANDOFF)/flat/
	$(PYTHON) scripts/check_budgets.py --budget constraints/budgets/rfi_lane_v2.csv
	cp constraints/budgets/rfi_lane_v1.csv constraints/budgets/rfi_lane_v2.csv $(HANDOFF)/budgets/

	$(HANDOFF_MANIFEST) --handoff $(HANDOFF)

# A lane abstract with one pin moved by a track must be refused, since it is
# not the abstract that the strip's sign-off read
handoff-bad: handoff
	rm -rf $(HANDOFF_BAD)
	cp -al $(HANDOFF) $(HANDOFF_BAD)
	perl -pe 'if (!$$moved && s/RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)/sprintf("RECT  %.3f %s %.3f %s", $$1 + 0.48, $$2, $$3 + 0.48, $$4)/e) { $$moved = 1 }' \
	  $(HANDOFF)/rfi_lane/rfi_lane.lef > $(HANDOFF_BAD)/rfi_lane.lef.moved
	mv $(HANDOFF_BAD)/rfi_lane.lef.moved $(HANDOFF_BAD)/rfi_lane/rfi_lane.lef
	@! cmp -s $(HANDOFF)/rfi_lane/rfi_lane.lef $(HANDOFF_BAD)/rfi_lane/rfi_lane.lef || { echo "handoff-bad: the abstract was not changed"; exit 1; }
	@if $(HANDOFF_MANIFEST) --handoff $(HANDOFF_BAD) > $(HANDOFF_BAD).log 2>&1; then \
	  cat $(HANDOFF_BAD).log; echo "handoff-bad: the moved pin was accepted"; exit 1; fi
	@grep -q "^FAIL rfi_lane/rfi_lane.lef differs from .*/rfi_lane.lef that the strip's sign-off read$$" $(HANDOFF_BAD).log || \
	  { cat $(HANDOFF_BAD).log; echo "handoff-bad: failed for another reason"; exit 1; }
	@test ! -e $(HANDOFF_BAD)/MANIFEST || { echo "handoff-bad: a manifest was written"; exit 1; }
	@grep "^FAIL\|^handoff:" $(HANDOFF_BAD).log
	@echo "handoff-bad: moved lane pin refused as expected"

# ----------------------------------------------------------------------------
# Lane pin table and budgets
# ----------------------------------------------------------------------------

# The strip's database gives the lanes' orientations. With PIN_TOP_ODB empty
# the table states those of the floorplan.
PIN_TOP_ODB ?= $(HANDOFF_TOP_RESULTS)/6_final.odb

lane-pins:
	@test -n "$(LANE_RUN)" || { echo "lane-pins: name the run of the lane database, LANE_RUN=..."; exit 1; }
	openroad -python -no_splash -no_init -threads 1 -exit scripts/pin_order.py \
	  --odb $(HANDOFF_LANE_RESULTS)/6_final.odb $(if $(PIN_TOP_ODB),--top-odb $(PIN_TOP_ODB)) \
	  --run $(LANE_RUN) --out doc/lane_pins.rst

check-budgets:
	$(PYTHON) scripts/check_budgets.py --budget constraints/budgets/rfi_lane_v2.csv
