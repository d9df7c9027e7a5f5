# Clock tree completion and timing repair

set block [ord::get_db_block]

# Keep the lane leaf buffers again
foreach name $::lane_leaves {
  [$block findInst $name] setDoNotTouch 1
}

# Hang each SRAM clock pin on the nearest register leaf of its tree
# A leaf net is one driven by a buffer of the built tree that clocks registers directly. The SRAM then
# sees the same insertion as the registers around it.
proc clock_leaf_nets {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match {BUF*} $master] || [string match {INV*} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[$inst isBlock] == 0 && [string match {*DF*} $master]} {
        set has_register 1
      }
    }
    set driver [$net getFirstOutput]
    if {$has_register && $driver ne "NULL" && [string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
      lappend leaves $net
    }
  }
  return $leaves
}

set leaf_cache [dict create]
set branches [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_name
  if {![dict exists $leaf_cache $root_name]} {
    set root [$block findNet $root_name]
    dict set leaf_cache $root_name [clock_leaf_nets $root]
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e12
  foreach net [dict get $leaf_cache $root_name] {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 932 "No register leaf of $root_name found for $inst_name."
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set parent [[$leaf_driver findITerm A] getNet]
  $iterm connect $parent
  dict lappend branches [$parent getName] [list $pin_x $pin_y "$inst_name/clk"]
}

# Split each branch's SRAMs into groups that stand side by side
# The two SRAMs of a pair stand 10 um apart and the pairs 27 um apart. In run r08 one buffer drove the four
# SRAMs of pairs 2 and 3 along 50 um of the row, and the far pin of pair 3 was the latest clk_core sink of
# the tree. A group ends where the next pin lies more than 15 um further along the row.
set groups {}
dict for {parent entries} $branches {
  set last ""
  set group {}
  foreach entry [lsort -real -index 0 $entries] {
    lassign $entry x y pin
    if {$last ne "" && $x - $last > 15000} {
      lappend groups [list $parent $group]
      set group {}
    }
    lappend group [list $x $y $pin]
    set last $x
  }
  lappend groups [list $parent $group]
}

# Update the estimate, which the buffer insertion below checks against the netlist
estimate_parasitics -placement

# Give each group of SRAMs a leaf buffer of its own, at the pins
# An SRAM clock pin loads a leaf as much as several registers (25 fF), so it hangs one level up, behind its
# own buffer, and arrives with the registers of the leaf beside it. In run r09 that buffer stood beside the
# branch's driver, and the 50 fF of a pair's two pins at the end of up to 70 um of M2 and M3 gave the pins
# a slew of 210 ps and an arrival 50 to 80 ps after the registers at the slow corner. The buffer now stands
# between the pins of its group, in the channel that the two SRAMs of a pair face, so that the long wire
# carries only the buffer's input.
set count 0
set dbu [$block getDbUnitsPerMicron]
foreach entry $groups {
  lassign $entry parent group
  set pins [lmap item $group {lindex $item 2}]
  set sum_x 0.0
  set sum_y 0.0
  foreach item $group {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  # One row below the pins' height, half way between them; the legalizer finds the nearest free site.
  set x [expr {$sum_x / [llength $group] / $dbu}]
  set y [expr {$sum_y / [llength $group] / $dbu - 1.0}]
  # Take the SRAM pins from the net itself, since a name pattern with escaped brackets finds no pin
  set load_pins {}
  # Names compare without escapes, which the database keeps and the timer may drop
  set group_insts [lmap pin $pins {string map {\\ {}} [file dirname $pin]}]
  foreach pin [get_pins -of_objects [get_nets $parent]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "clk" && [string match {fakeram*} [get_property $cell ref_name]] &&
        [lsearch -exact $group_insts [string map {\\ {}} [get_full_name $cell]]] >= 0} {
      lappend load_pins $pin
    }
  }
  if {[llength $load_pins] != [llength $pins]} {
    utl::error FLW 935 "Found [llength $load_pins] SRAM clock pins of [join $pins {, }] on $parent."
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets $parent] -load_pins $load_pins \
    -location [list $x $y] \
    -buffer_name clkbuf_sram_$count -net_name clknet_sram_$count
  # Keep the buffer as placed through repair
  # The insertion appends a number to the name, so the buffer is found from the first SRAM pin's new net.
  # Its supplies are connected first, since global_connect skips a kept cell.
  global_connect
  set first [lindex $pins 0]
  set sram_net [[[$block findInst [file dirname $first]] findITerm clk] getNet]
  set buffer [[$sram_net getFirstOutput] getInst]
  if {[$sram_net getName] eq $parent} {
    utl::error FLW 936 "No leaf buffer was inserted for [join $pins {, }]."
  }
  $buffer setDoNotTouch 1
  $sram_net setDoNotTouch 1
  puts "clock tree: [join $pins {, }] behind [$buffer getName] on $parent"
  incr count
}

# Release the clk_obs mux, held in place through the tree (flow/cts_prepare.tcl)
set obs_mux [$block findInst u_obs_clock_mux.u_mux]
if {[$obs_mux getPlacementStatus] ne "FIRM"} {
  utl::error FLW 944 "The clk_obs mux was not held through the tree."
}
$obs_mux setPlacementStatus PLACED

# Give the observation capture flops a branch of their own from the root mux
# The branch leaves the clk_obs mux's output net ahead of the tree and ends in one buffer beside the
# capture flops, at the observation pins. The mux stands at the clk_obs pin (held there through the tree by
# flow/cts_prepare.tcl), a few um from the flops. Should it stand farther, the branch has a buffer every 40 um or less, so that no
# stage drives a long wire alone: the first tree of run r17, with the mux still 123 um away, had four.
set obs_root [[$obs_mux findITerm Y] getNet]
set capture_insts {}
set sum_x 0.0
set sum_y 0.0
foreach entry $::obs_capture_pins {
  lassign $entry inst_name root_name
  if {$root_name ne [$obs_root getName]} {
    utl::error FLW 945 "Capture flop $inst_name was on $root_name before the tree, not on the mux's output."
  }
  set iterm [[$block findInst $inst_name] findITerm CLK]
  $iterm connect $obs_root
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  lappend capture_insts [string map {\\ {}} $inst_name]
}
set capture_x [expr {$sum_x / [llength $capture_insts] / $dbu}]
set capture_y [expr {$sum_y / [llength $capture_insts] / $dbu}]
lassign [[$obs_mux findITerm Y] getAvgXY] found mux_x mux_y
set mux_x [expr {$mux_x / $dbu}]
set mux_y [expr {$mux_y / $dbu}]
estimate_parasitics -placement

# The last buffer of the branch drives the sixteen capture flops
set load_pins {}
foreach pin [get_pins -of_objects [get_nets [$obs_root getName]]] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $pin lib_pin_name] eq "CLK" &&
      [lsearch -exact $capture_insts [string map {\\ {}} [get_full_name $cell]]] >= 0} {
    lappend load_pins $pin
  }
}
if {[llength $load_pins] != [llength $capture_insts]} {
  utl::error FLW 946 "Found [llength $load_pins] of [llength $capture_insts] capture clock pins on [$obs_root getName]."
}
set length [expr {abs($capture_x - $mux_x) + abs($capture_y - $mux_y)}]
set stages [expr {max(1, int(ceil($length / 40.0)))}]
set first_capture [$block findInst [lindex $::obs_capture_pins 0 0]]
set branch {}
for {set stage 0} {$stage < $stages} {incr stage} {
  # Stage 0 stands beside the flops, one row below their centre; each later stage goes one step nearer
  # the mux along the straight line, and drives the stage before it.
  set t [expr {double($stages - $stage) / $stages}]
  set x [expr {$mux_x + $t * ($capture_x - $mux_x)}]
  set y [expr {$mux_y + $t * ($capture_y - $mux_y) - ($stage == 0 ? 1.0 : 0.0)}]
  if {$stage > 0} {
    set load_pins [get_pins [$previous getName]/A]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets [$obs_root getName]] -load_pins $load_pins \
    -location [list $x $y] -buffer_name clkbuf_obs_capture_$stage -net_name clknet_obs_capture_$stage
  # Found from what the new buffer drives, since the insertion appends a number to the name
  if {$stage == 0} {
    set branch_net [[$first_capture findITerm CLK] getNet]
  } else {
    set branch_net [[$previous findITerm A] getNet]
  }
  if {[$branch_net getName] eq [$obs_root getName]} {
    utl::error FLW 947 "No buffer was inserted for stage $stage of the capture branch."
  }
  set previous [[$branch_net getFirstOutput] getInst]
  lappend branch [list $previous $branch_net]
}
# Keep the branch as placed through repair, once it is whole: a buffer cannot be inserted ahead of a kept
# cell (RSZ-3017). Its supplies are connected first, since global_connect skips a kept cell.
global_connect
foreach entry $branch {
  lassign $entry buffer branch_net
  $buffer setDoNotTouch 1
  $branch_net setDoNotTouch 1
}
puts [format "clock tree: observation capture branch of %d buffers over %.1f um from the clk_obs mux" \
  $stages $length]

# Read the constraints again on the built tree
# Port delays count from the mean clock arrival at the registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# Split register clock nets whose slew the estimate puts over 40 ps (flow/clock_leaves.tcl)
# The estimate takes clock wires on M5, and the trees are routed lower: run r09's two slow clk_obs nets read
# 52 ps here at the slow corner and 60.6 ps routed at the typical one, where sign-off's limit is 60 ps.
source $::env(DPD_ROOT)/flow/clock_leaves.tcl
set split [split_slow_clock_leaves 40.0]
if {$split > 0} {
  estimate_parasitics -placement
}

# Balance clk_cfg to clk_core at the crossing registers
# The two clocks are timed together, so clk_cfg's smaller tree is delayed at its root until its mean
# arrival at the registers of the crossings matches clk_core's there. SLVT buffers keep the match at the
# fast corner too, since the tree is built of them.
proc crossing_offset {} {
  # Hold test_mode low, since scan_clk reaches the same pins in the flow's constraints
  set_case_analysis 0 [get_ports test_mode]
  set launch {}
  set capture {}
  foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
    set path_ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
      -endpoint_path_count 1]
    foreach path_end $path_ends {
      dict set launch [get_full_name [get_property $path_end startpoint]] $from
      dict set capture [get_full_name [get_property $path_end endpoint_clock_pin]] $to
    }
  }
  set sums {clk_core 0.0 clk_cfg 0.0}
  set counts {clk_core 0 clk_cfg 0}
  foreach pins [list $launch $capture] {
    dict for {name clock} $pins {
      set pin [get_pins $name]
      if {[get_property $pin is_register_clock] != 1} {
        continue
      }
      dict set sums $clock [expr {[dict get $sums $clock] + [get_property $pin arrival_max_rise]}]
      dict incr counts $clock
    }
  }
  foreach clock {clk_core clk_cfg} {
    if {[dict get $counts $clock] == 0} {
      utl::error FLW 933 "No crossing register found on $clock."
    }
  }
  unset_case_analysis [get_ports test_mode]
  set core [expr {[dict get $sums clk_core] / [dict get $counts clk_core]}]
  set cfg [expr {[dict get $sums clk_cfg] / [dict get $counts clk_cfg]}]
  puts [format "clock balance: clk_core %.1f ps at %d registers, clk_cfg %.1f ps at %d registers" \
    $core [dict get $counts clk_core] $cfg [dict get $counts clk_cfg]]
  return [expr {$core - $cfg}]
}

set cfg_root [[[$block findInst u_cfg_clock_mux.u_mux] findITerm Y] getNet]
set offset [crossing_offset]
set added 0
# The target leaves clk_cfg 10 ps ahead of clk_core in this estimate. In run r07, whose estimate took the
# platform's clock wire average of 51 ohm/um, the routed clk_core tree came out 53 ps faster at the
# crossings than estimated and clk_cfg's chain 8 ps faster. Clock wires are now estimated on M5, which
# leaves little of that gap; the 10 ps cover the rest that the chain, with its short wires, keeps.
set target 10.0
while {$offset > $target + 8.0 && $added < 60} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets [$cfg_root getName]] \
    -buffer_name clk_cfg_delay_$added -net_name clknet_cfg_delay_$added
  incr added
  estimate_parasitics -placement
  set offset [crossing_offset]
}
puts [format "clock balance: %d delay buffers on clk_cfg, clk_core later by %.1f ps" $added $offset]
if {abs($offset - $target) > 30.0} {
  utl::warn FLW 934 [format "clk_cfg is %.1f ps off clk_core at the crossing registers." $offset]
}

# Balance scan_clk across the clock domains
# In test mode each root mux passes scan_clk into its domain's tree, so scan_clk reaches clk_obs and clk_tx
# registers as early as their own trees are short: in run r09 about 100 ps before the clk_core registers at
# the slow corner. Paths from the observation FIFO's entries (clk_obs) to its read register (clk_core) then
# missed hold in shift mode by up to 37 ps at the fast corner. Delay buffers on the scan_clk input of the
# clk_obs and clk_tx muxes, which only test mode selects, bring the mean arrival at each domain's registers
# to clk_core's. The functional clocks do not pass these buffers. clk_cfg follows clk_core through its
# balance above, whose buffers stand behind its mux.
proc domain_clock_pins {clock} {
  set_case_analysis 0 [get_ports test_mode]
  set pins [all_registers -rise_clock [get_clocks $clock] -clock_pins]
  unset_case_analysis [get_ports test_mode]
  if {[llength $pins] == 0} {
    utl::error FLW 938 "No register found on $clock."
  }
  return $pins
}

proc scan_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 939 "scan_clk reaches none of [llength $pins] registers."
  }
  return [expr {$sum / $count}]
}

set scan_pins [dict create]
foreach clock {clk_core clk_obs clk_tx} {
  dict set scan_pins $clock [domain_clock_pins $clock]
}
set scan_buffers 0
foreach {clock mux} {clk_obs u_obs_clock_mux.u_mux clk_tx u_tx_clock_mux.u_mux} {
  set mux_inst [$block findInst $mux]
  set added 0
  while {1} {
    set_case_analysis 1 [get_ports test_mode]
    set core [scan_mean_arrival [dict get $scan_pins clk_core]]
    set own [scan_mean_arrival [dict get $scan_pins $clock]]
    unset_case_analysis [get_ports test_mode]
    set offset [expr {$core - $own}]
    if {$offset < 8.0 || $added >= 40} {
      break
    }
    # Each buffer goes between the mux's scan_clk pin and the net that drives it.
    set scan_net [[$mux_inst findITerm B1] getNet]
    set load [get_pins -of_objects [get_nets [$scan_net getName]] -filter "direction == input"]
    set load [lsearch -all -inline -glob [lmap pin $load {get_full_name $pin}] "$mux/B1"]
    if {[llength $load] != 1} {
      utl::error FLW 940 "The scan_clk input of $mux was not found on [$scan_net getName]."
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net [get_nets [$scan_net getName]] \
      -load_pins [get_pins $load] -buffer_name scan_delay_${clock}_$added -net_name scannet_${clock}_$added
    incr added
    incr scan_buffers
    estimate_parasitics -placement
  }
  puts [format "scan clock balance: %d delay buffers before %s, clk_core later by %.1f ps at the mean" \
    $added $mux $offset]
  if {abs($offset) > 30.0} {
    utl::warn FLW 941 [format "scan_clk reaches %s %.1f ps off clk_core." $clock $offset]
  }
}

# Repair setup and hold, then legalize
source $::env(DPD_ROOT)/flow/scan_restitch.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Connect the supplies of the buffers added here
global_connect
