# tests that need no layout, then the flow at full size
TEST_BUILD := $(CURDIR)/build/test

.PHONY: test test-model test-units test-bench test-flow

test: test-model test-units test-bench test-flow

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

# mutants join once the bench passes; coverage joins at RTL freeze
test-bench:
	signoff run signoff/dup.toml --only lock,design,bench,mutants -j 8 --out build/test/signoff

test-flow: ci-flow
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory scan-shift
