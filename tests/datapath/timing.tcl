# Register-stage timing of the trial netlist at the SS corner

set work $::env(DATAPATH_WORK)
set period $::env(DATAPATH_PERIOD_PS)

foreach lib [glob $work/lib/*.lib] {
  read_liberty $lib
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
read_verilog $work/netlist.v
link_design dpd_datapath

# Clock with uncertainty plus an allowance for wire
# The 60 ps stands in for placed wire delay until a placed database exists.
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty [expr {27 + 60}] [get_clocks clk_core]

# CFR stream at the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay 430 -clock clk_core [get_ports {cfr_valid cfr_data* cfr_antenna*}]
set_output_delay 430 -clock clk_core [get_ports cfr_ready]

# Other units' registers behind every other port
set unit_inputs [list]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {![string match cfr_* $name] && $name != "clk"} {
    lappend unit_inputs $port
  }
}
set unit_outputs [list]
foreach port [all_outputs] {
  if {[get_full_name $port] != "cfr_ready"} {
    lappend unit_outputs $port
  }
}
set_input_delay 150 -clock clk_core $unit_inputs
set_output_delay 150 -clock clk_core $unit_outputs

# Derate the typical-only SRAM view by 10%
set_timing_derate -late 1.1 -cell_delay [get_lib_cells */fakeram7_256x32]

# Report every endpoint's worst setup slack
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end > $work/endpoints.txt
report_checks -path_delay max -fields {fanout} -digits 1 > $work/worst_path.txt
report_worst_slack -max
