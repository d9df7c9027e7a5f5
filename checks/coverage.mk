# RTL coverage of the top-level testbench

COVERAGE_THRESHOLD ?= 90
COVERAGE_ARGS ?=

.PHONY: coverage

# Line and branch coverage of rtl/ over every bench run
coverage:
	bash scripts/coverage/run.sh --work $(BUILD)/coverage --threshold $(COVERAGE_THRESHOLD) $(COVERAGE_ARGS)
