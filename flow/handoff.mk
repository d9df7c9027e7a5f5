# Hand-off views

# Kept apart from flow/flow.mk, whose checksum reruns the flow, so that a change here reruns only the
# hand-off.
HANDOFF_DIR := $(abspath $(BUILD)/handoff)
HANDOFF_WORK := $(FLOW_WORK)/handoff
HANDOFF_SDC_CORNERS := slow typical fast

# Views from the flow's results
HANDOFF_RESULTS = $(FLOW_RESULTS)
HANDOFF_LOGS = $(FLOW_LOGS)
HANDOFF_ORFS = $(ORFS)

.PHONY: handoff

# Layout, abstract, parasitics and timing view for each corner, netlist, and constraints by mode and corner
# The constraints need the parasitics, and the timing views need the constraints, so the three run in
# that order. The six constraint sessions run side by side on one thread each.
handoff: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	rm -f $(HANDOFF_DIR)/*.sdc $(HANDOFF_DIR)/*.lib $(HANDOFF_DIR)/lane_offsets.rst
	for corner in slow fast; do \
	  $(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_parasitics_$$corner \
	    CORNERS=$$corner HANDOFF_STEP=parasitics HANDOFF_DIR=$(HANDOFF_DIR) || exit 1; \
	done
	printf '%s\n' $(foreach mode,func shift,$(addprefix $(mode):,$(HANDOFF_SDC_CORNERS))) | tr : ' ' | \
	  xargs -L 1 -P $(NUM_CORES) sh -c 'bash flow/handoff_sdc.sh $$0 $$1 $(HANDOFF_RESULTS) $(HANDOFF_DIR) \
	    $(HANDOFF_LOGS) $(HANDOFF_WORK)'
	for corner in slow fast; do \
	  $(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_model_$$corner CORNERS=$$corner \
	    HANDOFF_STEP=model HANDOFF_MODEL_SDC=handoff_model_$$corner.sdc HANDOFF_DIR=$(HANDOFF_DIR) || exit 1; \
	done
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_DIR)/dpd.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(HANDOFF_DIR)/dpd.v
	ls -l $(HANDOFF_DIR)

.PHONY: views-of-record

# Views of record, copied from the hand-off
# The views must come from the layout that stands in the build now, so the hand-off's constraints,
# which name their layout by checksum, are compared with it first.
VIEWS_OF_RECORD := views/release-1.2
VIEW_FILES := dpd.lef dpd_slow.lib dpd_fast.lib
views-of-record:
	layout=$$(sha256sum $(FLOW_RESULTS)/6_final.odb | cut -d ' ' -f 1) && \
	  grep -qx "# 6_final.odb sha256 $$layout" $(HANDOFF_DIR)/dpd_func_slow.sdc || \
	  { echo "views-of-record: $(HANDOFF_DIR) was not written from $(FLOW_RESULTS)/6_final.odb"; exit 1; }
	mkdir -p $(VIEWS_OF_RECORD)
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES)) $(VIEWS_OF_RECORD)/
	cd $(VIEWS_OF_RECORD) && sha256sum $(VIEW_FILES)

.PHONY: lane-table

# Lane offset table of the hand-off, as a generated document (make lane-table RUN=r23)
# check-lanes puts the routed block's table into the hand-off folder after sign-off.
LANE_TABLE_DOC ?= doc/lane_offsets.rst
lane-table:
	$(PYTHON) scripts/handoff_lane_table.py --run "$(RUN)" --handoff $(BUILD)/handoff --odb $(FLOW_RESULTS)/6_final.odb \
	  --out $(LANE_TABLE_DOC)
