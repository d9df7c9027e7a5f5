# Checks of the hand-off views

HANDOFF_CHECK_DIR ?= $(BUILD)/handoff
SIGNOFF_REPORT ?= $(BUILD)/signoff/dpd/report.json

.PHONY: check-handoff-sdc

# Hand-off constraints read back with the hand-off netlist and parasitics, against sign-off's figures
check-handoff-sdc:
	$(CHECKS_PYTHON) checks/handoff_sdc.py --handoff $(HANDOFF_CHECK_DIR) --report $(SIGNOFF_REPORT) \
	  --odb $(CHECKS_RESULTS)/6_final.odb --reference $(FLOW_WORK)/handoff --work $(BUILD)/checks/handoff_sdc

.PHONY: check-handoff-views

# Abstract against the floorplan, and timing views against the flat block, in a top of their own
check-handoff-views:
	$(CHECKS_PYTHON) checks/handoff_views.py --handoff $(HANDOFF_CHECK_DIR) --floorplan $(FLOW_WORK)/floorplan.tcl \
	  --work $(BUILD)/checks/handoff_views
