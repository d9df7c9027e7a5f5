# Scan chain order by clock leaf
#
# Stitched by location at placement, 5,060 of 7,285 chain links joined flops on different clock leaves, and
# 3,626 of those had under 15 ps of hold slack in shift mode at the fast corner before repair (run r23). Their
# clock paths part high in the tree, so leaf skew and the 5% derate of everything below the split count
# against a link that has no logic. After the tree, each domain is ordered leaf by leaf, depth first through
# the tree, and cut into the same number of chains, so that nearly every link stays on one leaf.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(20.0 * $dbu)}]

# Return the scan output net of a flop (through its isolation buffer if fenced)
proc scan_output_net {block inst} {
  set isolation [$block findInst scan_isolation_[$inst getId]]
  if {$isolation ne "NULL"} {
    return [[$isolation findITerm Y] getNet]
  }
  return [[$inst findITerm QN] getNet]
}

# Return the net that feeds a clock cell
proc clock_input_net {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Sort instances in bands, alternating direction
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign [$item getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Walk a tree depth first and return its leaf nets in order
proc leaf_order {net children band} {
  set order [list $net]
  if {![dict exists $children $net]} {
    return $order
  }
  set drivers [dict keys [dict get $children $net]]
  foreach driver [serpentine $drivers $band] {
    foreach child [dict get $children $net $driver] {
      lappend order {*}[leaf_order $child $children $band]
    }
  }
  return $order
}

# Order a group of flops from a starting point, nearest first
proc nearest_order {flops x y} {
  set order {}
  while {[llength $flops] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend order $flop
    lassign [$flop getLocation] x y
    set flops [lreplace $flops $best $best]
  }
  return $order
}

set domains {clk_core 5 clk_cfg 1 clk_tx 1 clk_obs 1}
set port 0
set links 0
set leaf_changes 0
foreach {clock count} $domains {
  # Collect the domain's scan flops by leaf net
  set leaves [dict create]
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
  }

  # Build the tree above the leaves, up to the first cell that is not a buffer, inverter or clock gate
  set children [dict create]
  set roots {}
  foreach leaf [dict keys $leaves] {
    set net $leaf
    while {1} {
      set driver [$net getFirstOutput]
      set parent "NULL"
      if {$driver ne "NULL" && [regexp {^(BUF|INV|ICG)} [[[$driver getInst] getMaster] getName]]} {
        set parent [clock_input_net [$driver getInst]]
      }
      if {$parent eq "NULL"} {
        if {[lsearch -exact $roots $net] < 0} {
          lappend roots $net
        }
        break
      }
      set known [dict exists $children $parent]
      set driver_inst [$driver getInst]
      if {$known && [dict exists [dict get $children $parent] $driver_inst]} {
        break
      }
      dict lappend children $parent $driver_inst $net
      set net $parent
    }
  }

  # Order the flops leaf by leaf, each leaf from the end of the one before
  set flops {}
  set x 0
  set y 0
  foreach root $roots {
    foreach leaf [leaf_order $root $children $band] {
      if {![dict exists $leaves $leaf]} {
        continue
      }
      set group [nearest_order [dict get $leaves $leaf] $x $y]
      lappend flops {*}$group
      lassign [[lindex $group end] getLocation] x y
    }
  }
  if {[llength $flops] != [llength [concat {*}[dict values $leaves]]]} {
    utl::error FLW 960 "$clock: [llength $flops] scan flops ordered of [llength [concat {*}[dict values $leaves]]]."
  }

  # Cut into chains of equal length, falling-edge flops first in each
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $count}]
    set last [expr {($chain + 1) * [llength $flops] / $count - 1}]
    set falling {}
    set rising {}
    foreach inst [lrange $flops $first $last] {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }

    # Link the port, the flops and the output port buffer
    set scan_in [$block findInst scan_in_buffer_$port]
    set scan_out [$block findInst scan_out_buffer_$port]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 961 "The port buffers of chain $port are missing."
    }
    set net [[$scan_in findITerm Y] getNet]
    set previous_leaf ""
    foreach inst [concat $falling $rising] {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [scan_output_net $block $inst]
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr leaf_changes
      }
      set previous_leaf $leaf
      incr links
    }
    set output [$scan_out findITerm A]
    $output disconnect
    $output connect $net
    puts "scan: chain $port on $clock holds [expr {$last - $first + 1}] flops ([llength $falling] falling edge)"
    incr port
  }
}
puts "scan: $links flops restitched by clock leaf, $leaf_changes links between leaves"

# Remove buffers left without loads by the old links
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set again 1
  }
}
puts "scan: removed $removed buffers that drove only old chain links"
