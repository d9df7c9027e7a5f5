# Dianthus-DPD: the specification's limits for the flat block dpd

kind = "block"
kit = "asap7"

# planned size: about 52,000 cells (sign-off bounds synthesis at 1.5 times this)
cells = 52000

[limits]
ir_drop_pct = 2.5

# signal and clock routing on M1 to M7
[routing]
top_layer = "M7"

# SRAM power assumed for the static IR-drop analysis
[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram_256x64 = 3.0

# clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8928572
uncertainty_ns = [0.008, 0.02679]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.7857143
uncertainty_ns = [0.008, 0.05358]

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 2.0345053
uncertainty_ns = [0.008, 0.06104]

[[timing.clock]]
name = "clk_lane*"
modes = ["func"]
period_ns = 2.0345053
uncertainty_ns = [0.008, 0.06104]

[[timing.clock]]
name = "clk_obs"
modes = ["func"]
period_ns = 2.0345053
uncertainty_ns = [0.008, 0.06104]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# every port: driver and load
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CFR stream on clk_core
[[timing.port]]
name = "cfr_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

# AXI4-Lite on clk_cfg
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

# DAC lanes: each data bit within 120 ps of its lane clock at the pins
[[timing.port]]
name = "dac*_data*"
modes = ["func"]
output_ns = [0.12, -0.12]
against = "pin"
both_edges = true

# observation lane: center-aligned DDR, valid 350 ps either side of each edge
[[timing.port]]
name = "obs_data*"
modes = ["func"]
input_ns = [0.35, 0.6673]
against = "pin"
both_edges = true

# throughput: one antenna-sample per clk_core cycle
[[goal]]
figure = "bench_peak_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_sustained_stall_cycles"
max = 0

# outline at RTL freeze: 213.84 x 106.92 um, 2:1, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 22864
