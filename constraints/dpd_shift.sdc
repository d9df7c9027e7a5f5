# Dianthus-DPD scan shift mode

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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
# Shift mode runs every register on scan_clk through the clock muxes, with every scan flop on SI.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester ports on scan_clk
# The tester drives every input and strobes every output on scan_clk, within a fifth of its period.
set tester_inputs [get_ports {scan_in[*] rst_tx_n rst_obs_n cfr_valid cfr_data[*] cfr_antenna[*] obs_data[*]
  axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -min 0 $tester_inputs
set_input_delay {*}$scan_outside -max 2000 $tester_inputs
set_output_delay {*}$scan_outside -min 0 [all_outputs]
set_output_delay {*}$scan_outside -max 2000 [all_outputs]

# Asynchronous resets
# rst_core_n and rst_cfg_n stay asynchronous in shift mode and reach only their reset synchronizers.
# Their wires keep the functional bound of one clk_core period, and the synchronizers stand in for hold.
set_max_delay -ignore_clock_latency 892.857 -from [get_ports {rst_core_n rst_cfg_n}]
# No hold check on the asynchronous resets.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
