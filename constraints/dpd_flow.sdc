# Dianthus-DPD implementation constraints

# Functional clocks, ports and crossings
source $::env(DPD_ROOT)/constraints/dpd_func.sdc

# Test controls
# The flow times functional and shift paths in one session, so the test controls are left free here and
# the scan chains get hold repair. Sign-off holds them per mode in the functional and shift constraints.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]

# DAC lanes
# With several corners in one session, a forwarded clock's latency mixes them, and repair would chase a
# false offset between data and lane clock. The flow therefore keeps the lane cells as instantiated and
# holds the lane pins only to change within half a clk_tx period. Sign-off judges the pin windows of the
# functional constraints one corner at a time.
foreach lane {0 1 2 3} {
  set lane_pins [get_ports dac${lane}_data[*]]
  unset_output_delay -clock clk_lane$lane $lane_pins
  unset_output_delay -clock clk_lane$lane -clock_fall $lane_pins
  set_output_delay -clock clk_tx -min 0 $lane_pins
  set_output_delay -clock clk_tx -max 0 $lane_pins
  set_output_delay -clock clk_tx -clock_fall -min 0 -add_delay $lane_pins
  set_output_delay -clock clk_tx -clock_fall -max 0 -add_delay $lane_pins
}

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks scan_clk]
}

# Scan ports on scan_clk as well
# The flow gives them a fifth of the shift budget, because paths from them to the functional clocks also
# meet the one-period bound below.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_en]
set_input_delay {*}$scan_outside -max 400 [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0 -add_delay [get_ports scan_in[*]]
set_input_delay {*}$scan_outside -max 400 -add_delay [get_ports scan_in[*]]
set_output_delay {*}$scan_outside -min 0 -add_delay [get_ports scan_out[*]]
set_output_delay {*}$scan_outside -max 400 -add_delay [get_ports scan_out[*]]

# Scan clock against the functional clocks
# scan_clk and the functional clocks meet only at the clock muxes, which select one of them by test_mode.
# Paths between them are bounded by one clk_core period and have no hold check.
set_max_delay -ignore_clock_latency 892.857 -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_cfg clk_tx clk_obs clk_lane*}]
# No hold check from scan_clk to a functional clock, because the two never run together.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_cfg clk_tx clk_obs clk_lane*}]
# Functional to scan_clk paths are bounded in the same way.
set_max_delay -ignore_clock_latency 892.857 -from [get_clocks {clk_core clk_cfg clk_tx clk_obs}] -to [get_clocks scan_clk]
# No hold check from a functional clock to scan_clk, because the two never run together.
set_false_path -hold -from [get_clocks {clk_core clk_cfg clk_tx clk_obs}] -to [get_clocks scan_clk]
