# Project checks outside sign-off

CHECKS_RESULTS ?= build/flow/results/asap7/dpd/base
CHECKS_BUILD ?= build/checks

.PHONY: check-fourstate

# Four-state reset simulation of the RTL
FOURSTATE_ARGS ?=
check-fourstate:
	bash tests/fourstate/run.sh $(FOURSTATE_ARGS)
