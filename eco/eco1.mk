# ----------------------------------------------------------------------------
# eco1.mk    Release 1.2 sources, cases and checks on a patched copy
# ----------------------------------------------------------------------------

PYTHON       ?= python3
ECO1_TREE    := build/eco1
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch
ECO1_CASES   ?= eco/eco1/cases

.PHONY: eco1-tree eco1-cases eco1-cases-check eco1-cases-compare eco1-cases-check-bad
.PHONY: eco1-model-test eco1-model-test-bad eco1-fault eco1-bench eco1-ci

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The release sources stay as they are. A hunk that needs fuzz fails the
# target, so a patch that no longer fits them is never half applied.
eco1-tree:
	rm -rf $(ECO1_TREE)
	mkdir -p $(ECO1_TREE)
	cp -r rtl model tb tests $(ECO1_TREE)/
	rm -rf $(ECO1_TREE)/model/__pycache__
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_TREE) < $$patch \
	    || { echo "eco1-tree: $$patch does not apply"; exit 1; }; \
	done
	rm -f $(ECO1_TREE)/tests/cases/*.case
	cp $(ECO1_CASES)/*.case $(ECO1_TREE)/tests/cases/

# ----------------------------------------------------------------------------
# Cases and model
# ----------------------------------------------------------------------------

eco1-cases: eco1-tree
	$(PYTHON) $(ECO1_TREE)/model/gen_cases.py --out $(ECO1_TREE)/tests/cases

# The committed cases must be exactly what the patched generator writes
eco1-cases-check: eco1-tree
	$(MAKE) --no-print-directory eco1-cases-compare

eco1-cases-compare:
	rm -rf $(ECO1_TREE)/cases_check && mkdir -p $(ECO1_TREE)/cases_check
	$(PYTHON) $(ECO1_TREE)/model/gen_cases.py --out $(ECO1_TREE)/cases_check
	diff -r -q $(ECO1_CASES) $(ECO1_TREE)/cases_check

# A committed case with one expected flag cleared must fail the comparison
eco1-cases-check-bad: eco1-tree
	rm -rf $(ECO1_TREE)/cases_bad
	cp -r $(ECO1_CASES) $(ECO1_TREE)/cases_bad
	sed -i '0,/ 1:/s// 0:/' $(ECO1_TREE)/cases_bad/madfloor.case
	@if $(MAKE) --no-print-directory eco1-cases-compare ECO1_CASES=$(ECO1_TREE)/cases_bad \
	    > $(ECO1_TREE)/cases_bad.log 2>&1; then \
	  echo "eco1-cases-check passed on an altered case"; exit 1; \
	fi
	@grep -q "madfloor.case.* differ" $(ECO1_TREE)/cases_bad.log || \
	  { cat $(ECO1_TREE)/cases_bad.log; echo "eco1-cases-check failed for another reason"; exit 1; }
	@echo "eco1-cases-check: altered madfloor.case detected"

eco1-model-test: eco1-tree
	$(PYTHON) $(ECO1_TREE)/model/test_model.py

# The self-check on a model without the floor must fail
eco1-model-test-bad: eco1-tree
	@if $(PYTHON) $(ECO1_TREE)/model/test_model.py --break-floor > $(ECO1_TREE)/model_test_bad.log 2>&1; then \
	  echo "test_model passed without the MAD floor"; exit 1; \
	fi
	@grep -q "^FAIL  mad_floor" $(ECO1_TREE)/model_test_bad.log || \
	  { cat $(ECO1_TREE)/model_test_bad.log; echo "test_model failed for another reason"; exit 1; }
	@grep "^FAIL" $(ECO1_TREE)/model_test_bad.log
	@echo "eco1-model-test: missing floor detected"

# ----------------------------------------------------------------------------
# Planted faults of the sign-off
# ----------------------------------------------------------------------------

# make eco1-fault FAULT=floor_removed
eco1-fault: eco1-tree
	@test -n "$(FAULT)" || { echo "eco1-fault: FAULT is not set"; exit 1; }
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_TREE) < eco/eco1/faults/$(FAULT).patch

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ECO1_LEVELS := rfi_lane_eco1 rfi_flagger_eco1
ECO1_CI_CHECKS ?= lock,design,bench,mutants
ECO1_JOBS   ?= 4

# Both levels side by side, each on its own ECO1_JOBS threads
eco1-bench: eco1-tree
	mkdir -p $(ECO1_TREE)/signoff
	pids=""; for level in $(ECO1_LEVELS); do \
	  signoff run signoff/$$level.toml --only $(ECO1_CI_CHECKS) -j $(ECO1_JOBS) \
	    --out $(ECO1_TREE)/signoff/$$level > $(ECO1_TREE)/signoff/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(ECO1_LEVELS); do tail -n 25 $(ECO1_TREE)/signoff/$$level.log; done; \
	exit $$status

eco1-ci: eco1-model-test eco1-model-test-bad eco1-cases-check eco1-cases-check-bad eco1-bench
