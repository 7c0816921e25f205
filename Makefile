# ----------------------------------------------------------------------------
# Makefile    Dragonera-RFI build, test and hand-off targets
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
PYTHON     ?= python3
JOBS       ?= 8
LEVELS     := rfi_lane rfi_flagger
CI_CHECKS  ?= lock,design,bench,mutants,coverage

.PHONY: all ci ci-function ci-eco2-function ci-w12-function ci-flow ci-w12-flow pictures flat-standin flat-timing-placed flat-timing flat-timing-bad model-test cases cases-check bench reset-xsim reset-xsim-bad signoff-early signoff clean

all: ci

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must be exactly what the generator writes today
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r -q tests/cases build/cases --exclude='*.def' --exclude='*.mk' --exclude='*.json' --exclude=w12

# ----------------------------------------------------------------------------
# Sign-off groups run in CI
# ----------------------------------------------------------------------------

# Both levels side by side, each on half the cores
bench:
	mkdir -p build/signoff
	pids=""; for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) -j $$(( $(JOBS) / 2 )) \
	    --out build/signoff/$$level.ci > build/signoff/$$level.ci.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(LEVELS); do tail -n 25 build/signoff/$$level.ci.log; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks beside the sign-off
# ----------------------------------------------------------------------------

reset-xsim:
	$(PYTHON) scripts/reset_xsim.py --design $(TOP_DESIGN)

# A netlist with the reset of the reg_ack flip-flop cut must fail
reset-xsim-bad:
	@if $(PYTHON) scripts/reset_xsim.py --design $(TOP_DESIGN) --break > build/reset_xsim_bad.log 2>&1; then \
	  echo "reset_xsim passed on a broken reset"; exit 1; \
	fi
	@grep -q "reg_ack = x" build/reset_xsim_bad.log && echo "reset_xsim: broken reset detected"

-include flow/flow.mk
-include flow/checks.mk
-include flow/power.mk
-include eco/eco1.mk
-include flow/eco1.mk
-include flow/eco1_checks.mk
-include eco/eco2.mk
-include flow/eco2_checks.mk
-include derivative/w12.mk
-include flow/w12.mk

# ----------------------------------------------------------------------------
# Flat timing across both levels
# ----------------------------------------------------------------------------

FLAT_TIMING        = $(PYTHON) scripts/flat_timing.py --lane-level $(LANE_LEVEL) --top-level $(TOP_LEVEL)
FLAT_STANDIN      := build/flat/standin
FLAT_STANDIN_ARGS := --clocks ideal --scan-unstitched \
  --lane-netlist $(FLAT_STANDIN)/$(LANE_LEVEL)/layout/final.v \
  --top-netlist $(FLAT_STANDIN)/$(TOP_LEVEL)/layout/final.v \
  --lane-spef '$(FLAT_STANDIN)/$(LANE_LEVEL)/parasitics/{corner}.spef' \
  --top-spef '$(FLAT_STANDIN)/$(TOP_LEVEL)/parasitics/{corner}.spef'

# Stand-ins from the placed databases, with placement parasitics
flat-standin: lane-place top-place
	$(FLAT_TIMING) --make-stand-ins

flat-timing-placed: flat-standin
	$(FLAT_TIMING) --threads 4 $(FLAT_STANDIN_ARGS) --out build/flat/placed

# On the sign-off outputs of both levels
flat-timing:
	$(FLAT_TIMING) --threads 4 --corners slow,typ,fast --out build/flat/run

# On the sign-off outputs of release 1.2
.PHONY: flat-timing-eco1
flat-timing-eco1:
	$(FLAT_TIMING) --threads 4 --corners slow,typ,fast --top-config signoff/$(TOP_LEVEL)_eco1.toml \
	  --lane-run build/signoff/$(LANE_LEVEL)_eco1 --top-run build/signoff/$(TOP_LEVEL)_eco1 --out build/flat/eco1

# A truncated SPEF, a missing lane instance, half the period and a beamformer
# budget one period late must all fail. The late budget reaches no lane port.
flat-timing-bad: flat-standin
	@if $(FLAT_TIMING) $(FLAT_STANDIN_ARGS) --break spef --modes func --corners slow \
	    --out build/flat/bad_spef > build/flat/bad_spef.log 2>&1; then \
	  echo "flat_timing passed on a truncated SPEF"; exit 1; \
	fi
	@grep -q "loaded drivers without parasitics" build/flat/bad_spef.log && echo "flat_timing: truncated SPEF detected"
	@if $(FLAT_TIMING) $(FLAT_STANDIN_ARGS) --break lane --modes func --corners slow \
	    --out build/flat/bad_lane > build/flat/bad_lane.log 2>&1; then \
	  echo "flat_timing passed without u_lane2"; exit 1; \
	fi
	@grep -q "no instance u_lane2" build/flat/bad_lane.log && echo "flat_timing: missing lane instance detected"
	@if $(FLAT_TIMING) $(FLAT_STANDIN_ARGS) --break period --modes func --corners slow \
	    --out build/flat/bad_period > build/flat/bad_period.log 2>&1; then \
	  echo "flat_timing passed at half the period"; exit 1; \
	fi
	@grep -q "negative port slack" build/flat/bad_period.log && echo "flat_timing: negative port slack detected"
	@if $(FLAT_TIMING) $(FLAT_STANDIN_ARGS) --break budget --modes func --corners slow \
	    --out build/flat/bad_budget > build/flat/bad_budget.log 2>&1; then \
	  echo "flat_timing passed with the bf_* budget one period late"; exit 1; \
	fi
	@grep -q "FAILED: negative port slack.* setup strip bf_\*" build/flat/bad_budget.log && echo "flat_timing: negative strip port slack detected"

# ----------------------------------------------------------------------------
# Layout pictures of the placed levels
# ----------------------------------------------------------------------------

PYTHON_EXE ?= python3

pictures: lane-place top-place
	mkdir -p build/pictures
	openroad -python -no_splash -no_init -exit flow/placement_boxes.py \
	  build/rfi_lane/results/ihp-sg13g2/rfi_lane/base/3_place.odb build/pictures/lane.boxes
	$(PYTHON_EXE) flow/layout_picture.py build/pictures/lane.boxes doc/lane_layout.png 800
	openroad -python -no_splash -no_init -exit flow/placement_boxes.py \
	  build/rfi_flagger/results/ihp-sg13g2/rfi_flagger/base/3_place.odb build/pictures/top.boxes
	$(PYTHON_EXE) flow/layout_picture.py build/pictures/top.boxes doc/top_layout.png 1000

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# The lane to GDS with its ECO stage and release 1.2's metal-only change on
# it, the mended strip on that lane's views from synthesis to GDS with its
# ECO stage, then the command on both configurations, lane before strip,
# since the strip's levels check reads the lane's run. The project's own
# checks of both levels follow. Every step runs, and the target fails if any
# of them failed or a run ends in anything but SIGNOFF PASS. The hand-off
# views come last, from the databases that passed. Releases 1.1 and 1.2, whose
# strip the mended one replaces, are built and signed off by the same target
# at commit 14f7bcb.
SIGNOFF_LEVELS := rfi_lane_eco1 $(ECO2_LEVEL)
SIGNOFF_CHECKS := check-floorplan eco1-check-floorplan-routed $(ECO2_CHECKS)
SIGNOFF_RUN    ?= make-signoff

signoff: lane-eco1-synth lane-eco1-views eco2-layout eco2-power-sources
	@mkdir -p build/signoff
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --out build/signoff/$$level \
	    > build/signoff/$$level.log 2>&1 || status=1; \
	  tail -n 1 build/signoff/$$level.log; \
	  tail -n 1 build/signoff/$$level.log | grep -q "^SIGNOFF PASS" || status=1; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check LANE_RUN=$(SIGNOFF_RUN) TOP_RUN=$(SIGNOFF_RUN) > build/signoff/$$check.log 2>&1 \
	    && echo "$$check: pass" || { echo "$$check: FAIL (build/signoff/$$check.log)"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Five groups side by side, each in build folders of its own: the function
# checks of the product and release 1.2, those of the mended strip, those of
# the derivative, and the flow of each through placement. The kit's memory
# views and the patched copies come first, since several groups read them.
# Each strip is placed on its placed lane's views here, which keeps CI short.
CI_GROUPS := ci-function ci-eco2-function ci-w12-function ci-flow ci-w12-flow

ci: $(SRAM_LIBS) $(ECO2_TREE)/tree.stamp $(W12_TREE)/tree.stamp
	@mkdir -p build/ci
	@pids=""; for group in $(CI_GROUPS); do \
	  $(MAKE) --no-print-directory $$group TOP_VIEWS=placed > build/ci/$$group.log 2>&1 & pids="$$pids $$group:$$!"; \
	done; \
	status=0; for entry in $$pids; do \
	  group=$${entry%%:*}; \
	  if wait $${entry##*:}; then echo "$$group: pass"; else echo "$$group: FAIL"; tail -n 40 build/ci/$$group.log; status=1; fi; \
	done; \
	exit $$status

ci-function: model-test cases-check bench eco1-ci reset-xsim reset-xsim-bad
ci-eco2-function: eco2-ci eco2-reset-xsim eco2-reset-xsim-bad
ci-w12-function: w12-ci
ci-flow: lane-place check-flow-bad check-floorplan check-floorplan-bad top-place check-floorplan-top flat-timing-bad \
    lane-early top-early eco2-place-early
ci-w12-flow: lane-w12-place check-floorplan-w12 lane-w12-early top-w12-place check-floorplan-top-w12 top-w12-early

clean:
	rm -rf build/*
