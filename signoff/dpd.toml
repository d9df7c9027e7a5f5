include = "signoff/dpd.limits.toml"
design = "design.json"
patience = 4

# clk_cfg is derived from the same PLL as clk_core at a fixed 1:2 phase
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/flow/results/asap7/dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dpd/base/6_final.odb"
gds = "build/flow/results/asap7/dpd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[power]
workload = "test=workload,seed=1"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Converter and observation resets, timed to their own clocks as the interface gives
[[timing.port]]
name = "rst_tx_n"
modes = ["func"]
input_ns = [0.0, 0.8]

[[timing.port]]
name = "rst_obs_n"
modes = ["func"]
input_ns = [0.0, 0.8]

# Interrupt, timed as AXI4-Lite
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.8]

# Scan ports on the clock of their chain's domain
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

# Every port against the tester in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
