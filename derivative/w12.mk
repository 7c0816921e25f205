# ----------------------------------------------------------------------------
# w12.mk    Derivative at a window of 12, sources and checks
# ----------------------------------------------------------------------------

PYTHON      ?= python3
W12_TREE    := build/w12
W12_PATCHES := $(ECO1_PATCHES) $(ECO2_PATCHES) derivative/w12/rtl.patch derivative/w12/model.patch derivative/w12/tb.patch
W12_CASES   ?= tests/cases/w12

.PHONY: w12-tree w12-cases w12-cases-check w12-cases-compare w12-cases-check-bad
.PHONY: w12-model-test w12-model-test-bad w12-bench w12-ci

# ----------------------------------------------------------------------------
# Derived copy
# ----------------------------------------------------------------------------

# Release 1.2's patches first, then the derivation. A hunk that needs fuzz
# fails the target, so a patch that no longer fits is never half applied.
w12-tree:
	rm -rf $(W12_TREE)/rtl $(W12_TREE)/model $(W12_TREE)/tb $(W12_TREE)/tests $(W12_TREE)/tree.stamp
	mkdir -p $(W12_TREE)
	cp -r rtl model tb $(W12_TREE)/
	mkdir -p $(W12_TREE)/tests
	rm -rf $(W12_TREE)/model/__pycache__
	for patch in $(W12_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(W12_TREE) < $$patch \
	    || { echo "w12-tree: $$patch does not apply"; exit 1; }; \
	done

# Written again only when a patch or a release source changes, so that a
# run reading the copy is never cut short by another target
$(W12_TREE)/tree.stamp: $(W12_PATCHES) $(wildcard rtl/*.sv model/*.py tb/*.sv)
	$(MAKE) --no-print-directory w12-tree
	touch $@

# ----------------------------------------------------------------------------
# Cases and model
# ----------------------------------------------------------------------------

# The derivative's cases are committed beside the product's, and the bench
# reads them from there
w12-cases: $(W12_TREE)/tree.stamp
	mkdir -p $(W12_CASES)
	rm -f $(W12_CASES)/*.case
	$(PYTHON) $(W12_TREE)/model/gen_cases.py --out $(W12_CASES)

# The committed cases must be exactly what the derived generator writes
w12-cases-check: $(W12_TREE)/tree.stamp
	$(MAKE) --no-print-directory w12-cases-compare

w12-cases-compare:
	rm -rf $(W12_TREE)/cases_check && mkdir -p $(W12_TREE)/cases_check
	$(PYTHON) $(W12_TREE)/model/gen_cases.py --out $(W12_TREE)/cases_check
	diff -r -q $(W12_CASES) $(W12_TREE)/cases_check

# A committed config case that still reads the product's ID must fail
w12-cases-check-bad: $(W12_TREE)/tree.stamp
	rm -rf $(W12_TREE)/cases_bad
	cp -r $(W12_CASES) $(W12_TREE)/cases_bad
	sed -i '0,/^R 00 5246010c$$/s//R 00 52460110/' $(W12_TREE)/cases_bad/config.case
	@if $(MAKE) --no-print-directory w12-cases-compare W12_CASES=$(W12_TREE)/cases_bad \
	    > $(W12_TREE)/cases_bad.log 2>&1; then \
	  echo "w12-cases-check passed on an altered case"; exit 1; \
	fi
	@grep -q "config.case.* differ" $(W12_TREE)/cases_bad.log || \
	  { cat $(W12_TREE)/cases_bad.log; echo "w12-cases-check failed for another reason"; exit 1; }
	@grep "differ" $(W12_TREE)/cases_bad.log
	@echo "w12-cases-check: altered config.case detected"

w12-model-test: $(W12_TREE)/tree.stamp
	$(PYTHON) $(W12_TREE)/model/test_model.py

# The self-check on a model whose MAD is the 7th of 12 deviations must fail
# on the directed window
w12-model-test-bad: $(W12_TREE)/tree.stamp
	@if $(PYTHON) $(W12_TREE)/model/test_model.py --break-mad > $(W12_TREE)/model_test_bad.log 2>&1; then \
	  echo "test_model passed with the MAD one rank high"; exit 1; \
	fi
	@grep -q "^FAIL  mad_directed" $(W12_TREE)/model_test_bad.log || \
	  { cat $(W12_TREE)/model_test_bad.log; echo "test_model failed for another reason"; exit 1; }
	@grep "^FAIL" $(W12_TREE)/model_test_bad.log
	@echo "w12-model-test: MAD one rank high detected"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

W12_CONFIGS   := rfi_lane_w12 rfi_flagger_w12
W12_CI_CHECKS ?= lock,design,bench,mutants,coverage
W12_JOBS      ?= 3

# Both levels side by side, each on its own W12_JOBS threads
w12-bench: $(W12_TREE)/tree.stamp
	mkdir -p $(W12_TREE)/signoff
	pids=""; for level in $(W12_CONFIGS); do \
	  signoff run signoff/$$level.toml --only $(W12_CI_CHECKS) -j $(W12_JOBS) \
	    --out $(W12_TREE)/signoff/$$level > $(W12_TREE)/signoff/$$level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(W12_CONFIGS); do tail -n 25 $(W12_TREE)/signoff/$$level.log; done; \
	exit $$status

w12-ci: w12-model-test w12-model-test-bad w12-cases-check w12-cases-check-bad w12-bench
