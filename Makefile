# Miyazaki-MCS block build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/mcs.toml

.PHONY: all test lock-check bench model model-test xcheck ci signoff

all: ci

-include flow/flow.mk
-include model/model.mk

# Check the lock copy against the specification
lock-check:
	$(SIGNOFF) run $(CONFIG) --only lock --out build/signoff/lock

# Run the testbench and mutants through sign-off
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

# Run the four-state reset check
xcheck:
	$(PYTHON) tests/xcheck/run_xcheck.py

# Run everything that CI runs
test: bench model-test xcheck ci-flow

ci: test

# Rebuild from a clean checkout and run the whole sign-off
signoff:
	$(SIGNOFF) run $(CONFIG)
