# ----------------------------------------------------------------------------
# eco2.mk    Strip register file mend on a patched copy
# ----------------------------------------------------------------------------

PYTHON       ?= python3
ECO2_TREE    := build/eco2
ECO2_PATCHES := eco/eco2/rtl.patch
ECO2_LEVEL   := rfi_flagger_eco2
ECO2_JOBS    ?= 4
ECO2_CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: eco2-tree eco2-bench eco2-probe eco2-probe-bad eco2-ci

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# Release 1.2's patches, then the mend. A hunk that needs fuzz fails the
# target, so a patch that no longer fits is never half applied.
eco2-tree:
	rm -rf $(ECO2_TREE)/rtl $(ECO2_TREE)/model $(ECO2_TREE)/tb $(ECO2_TREE)/tests $(ECO2_TREE)/tree.stamp
	mkdir -p $(ECO2_TREE)
	cp -r rtl model tb tests $(ECO2_TREE)/
	rm -rf $(ECO2_TREE)/model/__pycache__
	for patch in $(ECO1_PATCHES) $(ECO2_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO2_TREE) < $$patch \
	    || { echo "eco2-tree: $$patch does not apply"; exit 1; }; \
	done
	rm -f $(ECO2_TREE)/tests/cases/*.case
	cp $(ECO1_CASES)/*.case $(ECO2_TREE)/tests/cases/

# Written again only when a patch or a release source changes
$(ECO2_TREE)/tree.stamp: $(ECO1_PATCHES) $(ECO2_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv $(ECO1_CASES)/*.case)
	$(MAKE) --no-print-directory eco2-tree
	touch $@

# ----------------------------------------------------------------------------
# Function of the mended strip
# ----------------------------------------------------------------------------

eco2-bench: $(ECO2_TREE)/tree.stamp
	mkdir -p $(ECO2_TREE)/signoff
	signoff run signoff/$(ECO2_LEVEL).toml --only $(ECO2_CI_CHECKS) -j $(ECO2_JOBS) \
	  --out $(ECO2_TREE)/signoff/$(ECO2_LEVEL) > $(ECO2_TREE)/signoff/$(ECO2_LEVEL).log 2>&1 || \
	  { tail -n 40 $(ECO2_TREE)/signoff/$(ECO2_LEVEL).log; exit 1; }
	tail -n 25 $(ECO2_TREE)/signoff/$(ECO2_LEVEL).log

eco2-ci: eco2-bench eco2-probe eco2-probe-bad

# ----------------------------------------------------------------------------
# Layout of the mended strip
# ----------------------------------------------------------------------------

# A new run of the strip's flow, from synthesis, on the views and GDS of the
# release 1.2 lane. The lane itself is not touched.
ECO2_FLOW := TOP_LEVEL=$(ECO2_LEVEL) TOP_VIEWS=eco1

.PHONY: eco2-synth eco2-place eco2-layout

eco2-synth: $(ECO2_TREE)/tree.stamp
	$(MAKE) --no-print-directory top-synth $(ECO2_FLOW)

eco2-place: $(ECO2_TREE)/tree.stamp lane-eco1-views
	$(MAKE) --no-print-directory top-place $(ECO2_FLOW)

eco2-layout: $(ECO2_TREE)/tree.stamp lane-eco1-synth lane-eco1-views
	$(MAKE) --no-print-directory top-eco $(ECO2_FLOW)

# Feed points of the strip's sign-off, read from its routed grid
.PHONY: eco2-power-sources
eco2-power-sources: eco2-layout
	$(MAKE) --no-print-directory top-power-sources $(ECO2_FLOW)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The mended strip placed on the placed lane's views, as CI places the
# release 1.1 strip
.PHONY: eco2-place-early
eco2-place-early: $(ECO2_TREE)/tree.stamp
	$(MAKE) --no-print-directory top-place top-early TOP_LEVEL=$(ECO2_LEVEL) TOP_VIEWS=placed
	$(MAKE) --no-print-directory eco2-check-floorplan-top

# ----------------------------------------------------------------------------
# Register file probe bench
# ----------------------------------------------------------------------------

# Reaches inside the strip, which the sign-off bench may not. The release 1.2
# sources without the mend, in a copy of their own, must fail both tests.
ECO2_PROBE_TESTS := reset_edges upset_state
ECO2_PROBE = $(PYTHON) scripts/probe_bench.py $(addprefix --test ,$(ECO2_PROBE_TESTS))
ECO2_UNMENDED := $(ECO2_TREE)/unmended

eco2-probe: $(ECO2_TREE)/tree.stamp
	$(ECO2_PROBE) --tree $(ECO2_TREE) --design designs/$(ECO2_LEVEL).json --work $(ECO2_TREE)/probe

eco2-probe-bad: $(ECO2_TREE)/tree.stamp
	rm -rf $(ECO2_UNMENDED) && mkdir -p $(ECO2_UNMENDED)
	cp -r rtl model tb $(ECO2_UNMENDED)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --quiet -d $(ECO2_UNMENDED) < $$patch || exit 1; \
	done
	@if $(ECO2_PROBE) --tree $(ECO2_UNMENDED) --design designs/rfi_flagger_eco1.json --work $(ECO2_TREE)/probe_bad \
	    > $(ECO2_TREE)/probe_bad.log 2>&1; then \
	  cat $(ECO2_TREE)/probe_bad.log; echo "eco2-probe-bad: the unmended register file passed"; exit 1; fi
	@grep -q "main_reset went to 1 between reg_clk edges" $(ECO2_TREE)/probe_bad/reset_edges.log || \
	  { cat $(ECO2_TREE)/probe_bad.log; echo "eco2-probe-bad: reset_edges failed for another reason"; exit 1; }
	@grep -q "reg_ack still high after the upset" $(ECO2_TREE)/probe_bad/upset_state.log || \
	  { cat $(ECO2_TREE)/probe_bad.log; echo "eco2-probe-bad: upset_state failed for another reason"; exit 1; }
	@grep -h -m 1 "^BENCH FAIL" $(ECO2_TREE)/probe_bad/reset_edges.log $(ECO2_TREE)/probe_bad/upset_state.log
	@echo "eco2-probe-bad: both faults of the unmended register file found"
