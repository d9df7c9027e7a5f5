# Dianthus-DPD functional mode

# Core and configuration clocks
create_clock -name clk_core -period 892.8572 [get_ports clk_core]
create_clock -name clk_cfg -period 1785.7143 [get_ports clk_cfg]
set_clock_uncertainty -setup 26.79 [get_clocks clk_core]
set_clock_uncertainty -setup 53.58 [get_clocks clk_cfg]

# Converter and observation clocks
create_clock -name clk_tx -period 2034.5053 [get_ports clk_tx]
create_clock -name clk_obs -period 2034.5053 [get_ports clk_obs]
set_clock_uncertainty -setup 61.04 [get_clocks {clk_tx clk_obs}]

# Forwarded lane clocks
# Each lane clock leaves through the same rising and falling launch flops and XOR as its data, so it is
# generated on the output port from clk_tx and follows both of its edges.
create_generated_clock -name clk_lane0 -source [get_ports clk_tx] -master_clock clk_tx -edges {1 2 3} [get_ports dac0_clk]
create_generated_clock -name clk_lane1 -source [get_ports clk_tx] -master_clock clk_tx -edges {1 2 3} [get_ports dac1_clk]
create_generated_clock -name clk_lane2 -source [get_ports clk_tx] -master_clock clk_tx -edges {1 2 3} [get_ports dac2_clk]
create_generated_clock -name clk_lane3 -source [get_ports clk_tx] -master_clock clk_tx -edges {1 2 3} [get_ports dac3_clk]
set_clock_uncertainty -setup 61.04 [get_clocks clk_lane*]

set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]

# Test controls
# Functional mode runs with every clock mux on its functional input and every scan flop on D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Leave the driver out of a timing view, where it would count into every arc of the clock port.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CFR stream on clk_core
set cfr_inputs [get_ports {cfr_valid cfr_data[*] cfr_antenna[*]}]
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -min 0 $cfr_inputs
set_input_delay {*}$core_outside -max 430 $cfr_inputs
set_output_delay {*}$core_outside -min 0 [get_ports cfr_ready]
set_output_delay {*}$core_outside -max 430 [get_ports cfr_ready]

# AXI4-Lite and interrupt on clk_cfg
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid irq}]
set cfg_outside [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_input_delay {*}$cfg_outside -max 800 $axi_inputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs
set_output_delay {*}$cfg_outside -max 800 $axi_outputs

# Resets of the converter and observation domains
set tx_outside [at_mean_arrival clk_tx]
set_input_delay {*}$tx_outside -min 0 [get_ports rst_tx_n]
set_input_delay {*}$tx_outside -max 800 [get_ports rst_tx_n]
set obs_outside [at_mean_arrival clk_obs]
set_input_delay {*}$obs_outside -min 0 [get_ports rst_obs_n]
set_input_delay {*}$obs_outside -max 800 [get_ports rst_obs_n]

# DAC lanes against their forwarded clocks at the pins
foreach lane {0 1 2 3} {
  set lane_data [get_ports dac${lane}_data[*]]
  set_output_delay -clock clk_lane$lane -min 120 $lane_data
  set_output_delay -clock clk_lane$lane -max -120 $lane_data
  set_output_delay -clock clk_lane$lane -clock_fall -min 120 -add_delay $lane_data
  set_output_delay -clock clk_lane$lane -clock_fall -max -120 -add_delay $lane_data
}

# Data and lane clock leave on the same clk_tx edge (edge aligned), so each data edge is checked against the
# clock edge of that same clk_tx edge: setup moves back one cycle and hold follows it. The lanes unit bench
# asserts this launch on every edge of every lane (dac_same_edge_launch in tests/lanes/lanes_tb.sv).
set_multicycle_path 0 -setup -rise_from [get_clocks clk_tx] -rise_to [get_clocks {clk_lane0 clk_lane1 clk_lane2 clk_lane3}]
# Hold at the same edge as setup for rising-edge data, for the reason above.
set_multicycle_path -1 -hold -rise_from [get_clocks clk_tx] -rise_to [get_clocks {clk_lane0 clk_lane1 clk_lane2 clk_lane3}]
# Setup at the launching edge for falling-edge data, for the same reason.
set_multicycle_path 0 -setup -fall_from [get_clocks clk_tx] -fall_to [get_clocks {clk_lane0 clk_lane1 clk_lane2 clk_lane3}]
# Hold at the same edge as setup for falling-edge data.
set_multicycle_path -1 -hold -fall_from [get_clocks clk_tx] -fall_to [get_clocks {clk_lane0 clk_lane1 clk_lane2 clk_lane3}]

# Observation lane, centre aligned, against clk_obs at the pin
set obs_inputs [get_ports obs_data[*]]
set_input_delay -clock clk_obs -min 350 $obs_inputs
set_input_delay -clock clk_obs -max 667.3 $obs_inputs
set_input_delay -clock clk_obs -clock_fall -min 350 -add_delay $obs_inputs
set_input_delay -clock clk_obs -clock_fall -max 667.3 -add_delay $obs_inputs

# Scan ports on the clock of their chain
# Chains 0 to 4 hold clk_core flops, chain 5 clk_cfg, chain 6 clk_tx and chain 7 clk_obs. In functional
# mode the last flop of each chain still drives its scan_out, so the port is timed on that clock.
set chain_clocks {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_cfg 6 clk_tx 7 clk_obs}
foreach {chain clock} $chain_clocks {
  set chain_outside [at_mean_arrival $clock]
  set_input_delay {*}$chain_outside -min 0 [get_ports scan_in[$chain]]
  set_input_delay {*}$chain_outside -max 200 [get_ports scan_in[$chain]]
  set_output_delay {*}$chain_outside -min 0 [get_ports scan_out[$chain]]
  set_output_delay {*}$chain_outside -max 200 [get_ports scan_out[$chain]]
}

# Asynchronous resets
# rst_core_n is asynchronous to every clock and reaches only its own two-flop synchronizer. Its wire is
# bounded by one clk_core period, and the synchronizer stands in for a hold check.
set_max_delay -ignore_clock_latency 892.857 -from [get_ports rst_core_n]
# No hold check on rst_core_n, because it is asynchronous.
set_false_path -hold -from [get_ports rst_core_n]
# rst_cfg_n is asynchronous in the same way and reaches only the clk_cfg reset synchronizer.
set_max_delay -ignore_clock_latency 892.857 -from [get_ports rst_cfg_n]
# No hold check on rst_cfg_n, because it is asynchronous.
set_false_path -hold -from [get_ports rst_cfg_n]

# Crossings between asynchronous clocks
# Lane FIFO words and Gray write pointers, and the core reset view, cross to clk_tx. One clk_core period
# keeps each word settled before its pointer is synchronized, and the synchronizers stand in for hold.
set_max_delay -ignore_clock_latency 892.857 -from [get_clocks clk_core] -to [get_clocks clk_tx]
# No hold check across the asynchronous clk_core to clk_tx boundary.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tx]
# Lane FIFO Gray read pointers and the tx reset view cross back to clk_core, bounded in the same way.
set_max_delay -ignore_clock_latency 892.857 -from [get_clocks clk_tx] -to [get_clocks clk_core]
# No hold check across the asynchronous clk_tx to clk_core boundary.
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_core]
# The observation FIFO read pointer, the capture arm and the core reset view cross to clk_obs.
set_max_delay -ignore_clock_latency 892.857 -from [get_clocks clk_core] -to [get_clocks clk_obs]
# No hold check across the asynchronous clk_core to clk_obs boundary.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_obs]
# Observation FIFO words, the Gray write pointer and the obs reset view cross to clk_core.
set_max_delay -ignore_clock_latency 892.857 -from [get_clocks clk_obs] -to [get_clocks clk_core]
# No hold check across the asynchronous clk_obs to clk_core boundary.
set_false_path -hold -from [get_clocks clk_obs] -to [get_clocks clk_core]
# The launch event of the marked sample crosses from clk_tx to clk_obs as a toggle.
set_max_delay -ignore_clock_latency 892.857 -from [get_clocks clk_tx] -to [get_clocks clk_obs]
# No hold check across the asynchronous clk_tx to clk_obs boundary.
set_false_path -hold -from [get_clocks clk_tx] -to [get_clocks clk_obs]
