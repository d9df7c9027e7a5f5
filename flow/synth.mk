# Dianthus-DPD synthesis settings

export VERILOG_FILES = $(sort $(wildcard $(DPD_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DPD_ROOT)/constraints/dpd_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 892

# The slow corner sets the mapping. Without the stock adder map and with LVT first, the datapath maps for
# delay, and LVT also gives the flops and clock buffers. SLVT comes last and is used only by repair.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Leave port aliases as assignments. Buffers for them would sit on the DAC data pins but not on the lane
# clock pins, which share their launch cells.
export SYNTH_INSBUF = 0

