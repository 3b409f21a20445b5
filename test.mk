# tests that need no layout, then the flow at full size and the views of its layout
TEST_BUILD := $(CURDIR)/build/test

.PHONY: test test-model test-units test-floor test-bench test-flow test-views

test: test-model test-units test-floor test-bench test-flow test-views

test-model:
	python3 -m pytest -q tests/test_model.py

test-units:
	mkdir -p $(TEST_BUILD)
	$(MAKE) -f tools/xcheck.mk XCHECK_BUILD=$(TEST_BUILD)/xcheck xcheck
	$(MAKE) -C tests/unit/lane BUILD=$(TEST_BUILD)/lane test
	sh tests/unit/loader/run.sh $(TEST_BUILD)/loader
	$(MAKE) -C tests/unit/solver BUILD=$(TEST_BUILD)/solver test
	$(MAKE) -C tests/unit/infra BUILD=$(TEST_BUILD)/infra
	python3 tests/latency/latency.py --build $(TEST_BUILD)/latency

# the confidence floor on the patched copy: model, unit benches and floor runs
test-floor:
	$(MAKE) --no-print-directory eco-units
	$(MAKE) --no-print-directory eco-bench

# The released RTL is the patched copy. Mutants join once the bench passes;
# coverage joins at RTL freeze.
test-bench:
	$(MAKE) --no-print-directory eco-source
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/test/signoff

# The base through detailed routing with its checks, then the change on the
# base's final layout with the same checks. The base's scan simulation is
# held to the routed layout of this run, because a kept build folder can hold
# the final layout of an earlier one.
test-flow:
	$(MAKE) --no-print-directory ci-flow VARIANT=base
	$(MAKE) --no-print-directory equivalence VARIANT=base
	$(MAKE) --no-print-directory scan-shift VARIANT=base CHECK_DEF=$(DUP_BUILD)/route.def
	$(MAKE) --no-print-directory eco-layout
	$(MAKE) --no-print-directory flow-checks
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory scan-shift
	$(MAKE) --no-print-directory eco-bench-netlist

# the views of the routed layout, and each read-back check failing on a spoiled copy
test-views: test-flow
	$(MAKE) --no-print-directory layout-gds
	$(MAKE) --no-print-directory view-files
	$(MAKE) --no-print-directory views-selftest
