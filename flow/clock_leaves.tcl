# Clock leaves with a slow edge: split in two
#
# The tree builder's sink clusters stay within a diameter, but the H-tree's lowest branches on a small
# tree can drive registers directly over 50 to 60 um. In run r09 two such nets of the clk_obs tree had a
# clock-pin slew of 60.6 ps at the typical corner once routed, over the limit of 60 ps, where every other
# register clock pin had 34 ps or less. The placement estimate there read 52 ps at the slow corner.
#
# Each register clock net whose estimated slew exceeds the limit keeps its driver for the half of its
# sinks nearer to it, and the other half moves to a copy of the driver on the same parent net, placed at
# that half's centre. Both halves keep the driver's level in the tree, so their arrival changes little.
proc split_slow_clock_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    # Sign-off holds register clock pins to the limit; an SRAM's clock pin has a leaf buffer of its own.
    if {[string match {fakeram*} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    # Key by the database's own name, which keeps the escapes of a name such as g_entry\[0\]
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $limit} {
      dict set slow [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] $slew
    }
  }
  set count 0
  dict for {net_name slew} $slow {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 950 "Clock net $net_name is not in the database."
    }
    set driver [[$net getFirstOutput] getInst]
    set master [$driver getMaster]
    if {![string match {BUF*} [$master getName]]} {
      utl::warn FLW 951 [format "Clock net %s (slew %.1f ps) is driven by %s, which is not split." $net_name \
        $slew [$master getName]]
      continue
    }
    set parent [[$driver findITerm A] getNet]
    # The sinks, ordered along the longer side of their box
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
    set xs [lmap s $sinks {lindex $s 0}]
    set ys [lmap s $sinks {lindex $s 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sinks [lsort -real -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set first [lrange $sinks 0 [expr {$half - 1}]]
    set second [lrange $sinks $half end]
    # The half whose centre lies farther from the driver moves
    lassign [$driver getLocation] dx dy
    set centres {}
    foreach part [list $first $second] {
      set cx [expr {[tcl::mathop::+ {*}[lmap s $part {lindex $s 0}]] / double([llength $part])}]
      set cy [expr {[tcl::mathop::+ {*}[lmap s $part {lindex $s 1}]] / double([llength $part])}]
      lappend centres [list $cx $cy [expr {abs($cx - $dx) + abs($cy - $dy)}]]
    }
    if {[lindex $centres 0 2] > [lindex $centres 1 2]} {
      set moving $first
      lassign [lindex $centres 0] cx cy
    } else {
      set moving $second
      lassign [lindex $centres 1] cx cy
    }
    # Hang the moving half on the parent net, then give it its own buffer
    set moving_insts {}
    foreach sink $moving {
      set iterm [lindex $sink 2]
      $iterm connect $parent
      lappend moving_insts [string map {\\ {}} [[$iterm getInst] getName]]
    }
    # The estimate follows the database's new connections only when it is made again, and insert_buffer
    # stops with EST-0104 until then.
    estimate_parasitics -placement
    set load_pins {}
    foreach pin [get_pins -of_objects [get_nets [$parent getName]]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
      if {[lsearch -exact $moving_insts $name] >= 0} {
        lappend load_pins $pin
      }
    }
    if {[llength $load_pins] != [llength $moving]} {
      utl::error FLW 952 "Found [llength $load_pins] of [llength $moving] moved sinks of $net_name on [$parent getName]."
    }
    insert_buffer -buffer_cell [$master getName] -net [get_nets [$parent getName]] -load_pins $load_pins \
      -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
      -buffer_name clkbuf_split_$count -net_name clknet_split_$count
    puts [format "clock leaves: %s (%.1f ps) split, %d of %d sinks behind a new %s on %s" $net_name $slew \
      [llength $moving] [llength $sinks] [$master getName] [$parent getName]]
    incr count
  }
  global_connect
  return $count
}
