# Dianthus-DPD build

SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/dpd.toml


.PHONY: test model-test unit-test bench-signoff early signoff

-include flow/flow.mk
include flow/handoff.mk
include checks/checks.mk
include checks/scan.mk
include checks/coverage.mk
include checks/handoff.mk

# Reference model
model-test:
	$(PYTHON) -m pytest -q model

# Unit benches
unit-test:
	bash tests/datapath/run.sh
	bash tests/lanes/run.sh
	bash tests/engine/run.sh
	bash tests/ports/run.sh

# Sign-off groups that need only the sources
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-bench

# Constraints and taps on the placed database
early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out $(BUILD)/signoff-early

# Everything from the sources to GDS, the hand-off views, sign-off and the project's own checks
signoff:
	bash scripts/signoff.sh NUM_CORES=$(NUM_CORES)

# Whole test sequence, as CI runs it
test:
	bash scripts/run_tests.sh
