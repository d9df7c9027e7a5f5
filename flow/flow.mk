# Implementation flow through placement

FLOW_WORK := $(abspath $(BUILD)/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/dpd/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/dpd/base
NUM_CORES ?= 4
PLACED_ODB ?= $(FLOW_RESULTS)/3_3_place_gp.odb

# The platform sets DONT_USE_CELLS with '=', so the list goes on the command line. DFFHQx4 and DFFLQx4 have
# no scan twin, and SDF* and ICG* enter only by the scan script and the clock-gate wrapper.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
OPENROAD_CHECK = openroad -no_init -no_splash -exit

ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(ASAP7_LEF)/fakeram7_256x32.lef $(ASAP7_LEF)/fakeram_256x64.lef
CONSTRAINTS := constraints/dpd_flow.sdc constraints/dpd_func.sdc

.PHONY: synth floorplan place cts grt route eco final gds ci-flow check-flow check-floorplan report-place \
        report-wire-layers flow-clean

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_3_fillcell.odb
eco: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb
gds: $(FLOW_RESULTS)/6_final.gds

# Flow settings
# Every stage reads the settings of flow/config.mk, flow/synth.mk and this file, so a change to their content
# reruns the flow from synthesis. The stamp holds their checksums and is rewritten only when one changes,
# so a new date alone (a fresh checkout, a pull) reruns nothing.
FLOW_SETTINGS := flow/config.mk flow/synth.mk flow/flow.mk
FLOW_SETTINGS_STAMP := $(FLOW_WORK)/settings.sha256
$(FLOW_SETTINGS_STAMP): flow-settings-force
	@mkdir -p $(@D)
	@sha256sum $(FLOW_SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow settings changed: $(FLOW_SETTINGS)"; fi
.PHONY: flow-settings-force
flow-settings-force:

# Synthesis
# The stock synth target also reruns Yosys when the constraints change, so the steps are called directly.
# Only the RTL and the flow settings rerun it.
$(FLOW_RESULTS)/1_synth.odb: $(wildcard rtl/*.sv) $(FLOW_SETTINGS_STAMP)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan parameters
$(FLOW_WORK)/floorplan.mk: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.py
	$(PYTHON) flow/floorplan.py --netlist $(FLOW_RESULTS)/1_2_yosys.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --make $@ --tcl $(FLOW_WORK)/floorplan.tcl

# Floorplan, scan flops, pins, macros, fences, taps and grid
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_WORK)/floorplan.mk flow/scan_swap.tcl flow/pins.tcl $(CONSTRAINTS)
	cp constraints/dpd_flow.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-2_1_floorplan
$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb flow/macros.tcl flow/fences.tcl
	$(ORFS) do-2_2_floorplan_macro
$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl flow/keep_lanes.tcl
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement with scan stitching, then repair and legalization
# flow/pins.tcl fixes every pin in the floorplan, so the stock stages that place without the pins and then
# place the pins would each load the floorplan and write it back unchanged. A copy stands in for both.
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb flow/connect_supplies.tcl flow/place_repair.tcl \
                            flow/resize_limits.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock trees with timing repair in the hook
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/cts_prepare.tcl flow/cts_repair.tcl flow/clock_leaves.tcl \
                            flow/scan_restitch.tcl flow/set_rc.tcl
	$(ORFS) do-4_1_cts do-4_cts

# Global route with repair and antennas, then detailed route and fill cells
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt
$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

# Timing ECO on the routed block, which writes 5_route.odb in place of the stock copy of the filled one
# Threshold swaps only, so no wire changes. The first session finds setup swaps on a scratch copy, the
# second makes them and puts the DAC data chains in LVT (5_4_eco.odb). Then flow/eco_hold.tcl gives the
# hold endpoints under the margin, in sign-off's two modes and one corner a session, swaps to RVT where
# setup at the slow corner allows, and writes 5_route.odb.
ECO_HOLD = $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_hold.tcl)
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb flow/eco_timing.tcl flow/eco_apply.tcl \
                             flow/eco_common.tcl flow/eco_hold.tcl $(addprefix constraints/dpd_,func.sdc shift.sdc)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=5_4_eco_find
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_apply.tcl) RUN_LOG_NAME_STEM=5_4_eco_apply
	for step in find:fast check:slow; do \
	  for mode in func shift; do \
	    $(ECO_HOLD) ECO_HOLD_STEP=$${step%:*} CORNERS=$${step#*:} ECO_MODE=$$mode \
	      RUN_LOG_NAME_STEM=5_4_eco_hold_$${step%:*}_$$mode || exit 1; \
	  done; \
	done
	$(ECO_HOLD) ECO_HOLD_STEP=apply RUN_LOG_NAME_STEM=5_4_eco_hold_apply
	for mode in func shift; do \
	  $(ECO_HOLD) ECO_HOLD_STEP=report CORNERS=fast ECO_MODE=$$mode RUN_LOG_NAME_STEM=5_4_eco_hold_report_$$mode \
	    || exit 1; \
	done

# Metal fill, final report and netlist, then the ECO on net names
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb flow/eco_names.tcl
	$(ORFS) do-finish
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_names.tcl) RUN_LOG_NAME_STEM=6_eco_names

# Layout stream
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# Checks on the globally placed design, once for each set of constraints
# The checks look for paths, not slack, so the slow corner alone is read. The three sessions read the
# database side by side with one thread each, and each one's output is printed whole when it ends.
CHECK_MODES := func shift flow
check-flow: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory --keep-going --jobs=$(NUM_CORES) --output-sync=target \
	  $(addprefix check-placed-,$(CHECK_MODES))

check-placed-%: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/check_placed.tcl) RUN_LOG_NAME_STEM=check_placed_$* CORNERS=slow \
	  NUM_CORES=1 CHECK_ODB=$< CHECK_SDC=$(abspath constraints)/dpd_$*.sdc CHECK_MODE=$*

ci-flow: check-flow

# Cell counts and worst paths of the legalized placement, in functional mode
report-place: $(FLOW_RESULTS)/3_place.odb
	for corner in slow fast; do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=report_placed_$$corner \
	    REPORT_ODB=$< REPORT_SDC=$(abspath constraints/dpd_func.sdc) CORNERS=$$corner || exit 1; \
	done

# Routed wire by layer, clock and signal nets apart
report-wire-layers: $(FLOW_RESULTS)/6_final.odb
	ODB=$< $(OPENROAD_CHECK) -python scripts/wire_layers.py

# FLOORPLAN_ARGS=--leaf-order holds the chains to the clock leaf order of the tree stage and later.
check-floorplan:
	$(OPENROAD_CHECK) -python scripts/check_floorplan.py --config flow/config.mk \
	  --floorplan $(FLOW_RESULTS)/2_floorplan.odb --placed $(PLACED_ODB) $(FLOORPLAN_ARGS)

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects \
	  $(FLOW_WORK)/floorplan.mk $(FLOW_WORK)/floorplan.tcl
