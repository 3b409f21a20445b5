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

# the confidence floor's runs, which the locked bench does not send
test-floor:
	$(MAKE) --no-print-directory floor-bench
	$(MAKE) --no-print-directory floor-probe

test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/test/signoff

# The flow through detailed routing with its checks. The scan simulation and
# the floor runs are held to the routed layout of this run, because a kept
# build folder can hold the final layout of an earlier one.
test-flow:
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory scan-shift CHECK_DEF=$(DUP_BUILD)/route.def
	$(MAKE) --no-print-directory floor-netlist

# the views of the routed layout, and each read-back check failing on a spoiled copy
test-views: test-flow
	$(MAKE) --no-print-directory layout-gds
	$(MAKE) --no-print-directory view-files
	$(MAKE) --no-print-directory views-selftest
