# Dianthus-DPD flow settings

export DPD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export PLATFORM = asap7
export DESIGN_NAME = dpd
export DESIGN_NICKNAME = dpd

# Run settings
export OR_SEED = 1

# Synthesis settings, kept apart so that only they rerun synthesis
include $(DPD_ROOT)/flow/synth.mk

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Timing corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# flow/floorplan.py sizes the outline after synthesis and writes DIE_AREA and CORE_AREA here.
-include $(WORK_HOME)/floorplan.mk
export FLOORPLAN_PARAMETERS = $(WORK_HOME)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DPD_ROOT)/flow/scan_swap.tcl
export SYNC_FIRST_STAGE = *.stage1*
export IO_CONSTRAINTS = $(DPD_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(DPD_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(DPD_ROOT)/flow/fences.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(DPD_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(DPD_ROOT)/flow/keep_lanes.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
# Slew repair aims 15% inside the limit
# Run r09's repair met Liberty's 320 ps on the placement and global-route estimates, and 53 pins came out
# 0.1 to 15 ps over it at the slow corner on the extracted block, all within 5%. The margin applies to the
# resize step after placement and to the repair after global routing.
export SLEW_MARGIN = 15
# Fanout limit for the repair after global placement (flow/resize_limits.tcl); 0 leaves fanout free
# Run r15 used 32, which removed run r11's one slew miss (a buffer driving 86 gates). Set in the flow's
# constraints instead, the limit also reached the timing-driven global placement, whose virtual repair
# then inflated the cells by 43% and stopped with GPL-0307 (run r15's first start).
export FLOW_MAX_FANOUT ?= 32
export PRE_RESIZE_TCL = $(DPD_ROOT)/flow/resize_limits.tcl
# Setup repair on the global placement (flow/place_repair.tcl)
# On from run r15, which routed and signed off with it; PLACE_REPAIR=0 turns it off.
PLACE_REPAIR ?= 1
ifeq ($(PLACE_REPAIR),1)
export POST_RESIZE_TCL = $(DPD_ROOT)/flow/place_repair.tcl
endif
export POST_GLOBAL_PLACE_TCL = $(DPD_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DPD_ROOT)/flow/connect_supplies.tcl

# Wire parasitics for estimates, with clock wires on M5
# This flow version reads the file named by LAYER_PARASITICS_FILE and ignores SET_RC_TCL, so up to run
# r08 every estimate took the platform's clock average of 51 ohm/um.
export LAYER_PARASITICS_FILE = $(DPD_ROOT)/flow/set_rc.tcl

# Clock tree
# Port budgets follow the built tree, so the constraints are read again after it and timing is repaired
# in the hook rather than by the stock step.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DPD_ROOT)/flow/cts_repair.tcl
export FLOW_SDC = $(DPD_ROOT)/constraints/dpd_flow.sdc
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export PRE_CTS_TCL = $(DPD_ROOT)/flow/cts_prepare.tcl

# SLVT clock buffers, and gated branches balanced by level against the free ones
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list "BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL"

# The clock muxes select the clock ahead of each reference pin, where the stock path reports never end.
export SKIP_REPORT_METRICS = 1

# Timing ECO on the routed block (flow/eco_timing.tcl, flow/eco_hold.tcl)
# The margins count against the flow's constraints with the block extracted by the platform's rules. On
# run r07's routed block these gave the sign-off figure of functional setup at the slow corner exactly.
# The hold margin is also the floor that flow/eco_hold.tcl gives each endpoint in sign-off's two modes at
# the fast corner: 8 ps is the worst functional endpoint of run r19 at FF, and more than the 4 to 6 ps
# by which hold inside a block read worse in flat timing at a top than alone.
# Setup: at 10 ps run r19 signed off with +10.4 ps at SS. On a copy of its routed block a margin of 25 ps
# took 127 threshold swaps and gave +24.1 ps at SS in sign-off's libraries, SPEF and constraints, with
# every other corner's setup and hold as before.
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN = 8

# Final report
export PRE_FINAL_REPORT_TCL = $(DPD_ROOT)/flow/final_rc.tcl
