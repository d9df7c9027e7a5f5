# Report: global route of the tree-stage database with the clock trees held to other layers
# make report-clock-layers runs this session once for each variant in PROBE_VARIANT:
#   platform  the platform's own setting, clock nets from M4 up (MIN_CLK_ROUTING_LAYER), as the flow routes
#   m5        clock nets from M5 up, as the plan asks
#   m5_ndr    flow/grt_clock.tcl: from M5 up, and the trunk nets at twice the width and spacing
# The global router holds only the nets that drive clock cells to the clock layers; leaf nets, which drive
# the registers and SRAMs, route on any layer. The report gives the worst setup before any repair, at the
# slow corner, and on the worst path each net whose route guides run more than three times its pins'
# half-perimeter (a detour). Nothing is written back.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set variant $::env(PROBE_VARIANT)
switch -- $variant {
  platform {}
  m5 {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)
  }
  m5_ndr {
    source $::env(DPD_ROOT)/flow/grt_clock.tcl
  }
  default {
    puts "clock layers: unknown variant $variant"
    exit 1
  }
}
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc guide_length {net} {
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy])}]
  }
  return [expr {$length / double($::dbu)}]
}
proc pin_span {net} {
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / double($::dbu)}]
}

# Guide length of the signal and clock nets
set totals {SIGNAL 0 CLOCK 0}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {[dict exists $totals $type]} {
    dict set totals $type [expr {[dict get $totals $type] + [guide_length $net]}]
  }
}

set path_end [lindex [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1 \
                        -sort_by_slack] 0]
if {$path_end eq ""} {
  puts "clock layers: no setup path"
  exit 1
}
puts [format "clock layers %s: worst setup %.1f ps at %s before repair; guides %.0f um signal, %.0f um clock" \
  $variant [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]] \
  [dict get $totals SIGNAL] [dict get $totals CLOCK]]
set seen {}
foreach point [get_property $path_end points] {
  set pin [get_property $point pin]
  if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
    continue
  }
  set net [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  set net [$net getNet]
  if {$net eq "NULL" || [$net getName] in $seen} {
    continue
  }
  lappend seen [$net getName]
  set span [pin_span $net]
  set length [guide_length $net]
  if {$length > 3 * $span && $length > 20} {
    set x0 ""
    set layers {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      }
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
      set layer [[$guide getLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
    }
    puts [format "clock layers %s: detour on net %s: pins span %.1f um, guides %.1f um on %s within (%.1f %.1f) (%.1f %.1f) um" \
      $variant [$net getName] $span $length [lsort $layers] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
}

# Mean clock arrival at the registers' clock pins, slow corner
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival ne "INF"} {
    set sum [expr {$sum + $arrival}]
    incr count
  }
}
puts [format "clock layers %s: mean clock arrival %.1f ps over %d register clock pins" $variant \
  [expr {$sum / $count}] $count]
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {cap slew fanout} -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
