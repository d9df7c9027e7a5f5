# Checks of the hand-off views

HANDOFF_CHECK_DIR ?= $(BUILD)/handoff
SIGNOFF_REPORT ?= $(BUILD)/signoff/dpd/report.json

.PHONY: check-handoff-sdc

# Hand-off constraints read back with the hand-off netlist and parasitics, against sign-off's figures
check-handoff-sdc:
	$(CHECKS_PYTHON) checks/handoff_sdc.py --handoff $(HANDOFF_CHECK_DIR) --report $(SIGNOFF_REPORT) \
	  --odb $(CHECKS_RESULTS)/6_final.odb --work $(BUILD)/checks/handoff_sdc

