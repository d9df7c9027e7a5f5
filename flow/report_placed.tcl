# Placed design report

# The design, one mode's constraints and one corner come from the environment: REPORT_ODB, REPORT_SDC and
# CORNERS, which holds a single corner so that forwarded clocks are timed with one set of delays.
foreach file [list $::env(REPORT_ODB) $::env(REPORT_SDC)] {
  if {![file exists $file]} {
    puts "report: missing $file"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  puts "report: name one corner, not $corner"
  exit 1
}
puts "report: $::env(REPORT_ODB) with $::env(REPORT_SDC) at corner $corner"

# Count cells by kind
set block [ord::get_db_block]
set counts {cells 0 buffers 0 slvt 0 flops 0 scan 0 gates 0 physical 0}
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^(BUF|HB)} $name]} {
    dict incr counts buffers
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    dict incr counts flops
  }
  if {[string match SDF* $name]} {
    dict incr counts scan
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
}
dict with counts {
  puts [format "report: cells %d, without buffers %d, taps and end caps %d" $cells [expr {$cells - $buffers}] $physical]
  puts [format "report: cell area %.1f um2, SLVT %d cells (%.1f%%)" $area $slvt [expr {100.0 * $slvt / $cells}]]
  puts [format "report: flops %d, scan flops %d, clock gates %d" $flops $scan $gates]
}

# Report the worst setup and hold path of each clock
proc report_worst {label delay clocks} {
  global corner
  foreach clock $clocks {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay $delay -corner $corner -to $clock -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "report: $label $name: no path"
      continue
    }
    set path [lindex $paths 0]
    puts [format "report: %s %s worst slack %.1f ps at %s" $label $name [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path pin]]]
  }
}
report_worst setup max [get_clocks *]
report_worst hold min [get_clocks *]
report_checks -path_delay max -corner $corner -group_path_count 1 -format end
report_checks -path_delay max -corner $corner -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner $corner -group_path_count 1 -format end
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Report the lanes with their clock propagated through the placed leaves
# With ideal clocks a forwarded clock has no latency, so its data cannot meet the pin window before the
# tree is built. Each lane's data and clock share one leaf, so the propagated offset is already telling.
set_propagated_clock [get_clocks {clk_tx clk_lane*}]
report_worst "lane setup" max [get_clocks clk_lane*]
report_worst "lane hold" min [get_clocks clk_lane*]
report_checks -path_delay min_max -corner $corner -to [get_ports dac0_data[0]] -format full_clock_expanded

# Count endpoints without a check
set unconstrained 0
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  set unconstrained [expr {[llength $error] - 1}]
  puts "report: unconstrained [lrange $error 1 end]"
}
puts "report: $unconstrained unconstrained endpoints"
