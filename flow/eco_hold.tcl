# Routed-database ECO, hold margin by threshold swaps, in sign-off's own modes one corner a session
#
# Why: the flow repairs hold in its own constraints, which after the tree leave scan_clk's register-to-D
# paths unrepaired (constraints/dpd_flow.sdc, "Capture on scan_clk"). Sign-off times those D pins in shift
# mode all the same, and run r19 read +3.4 ps there at FF (u_regs.status[0], launched by an LVT scan
# flop through two RVT gates), against +8.4 ps for the worst functional endpoint. Every other endpoint of
# both modes stood at 8.4 ps or more. A slower threshold on a cell of such a path mends it without a new
# route, since each flavour of a cell has the same outline and pins.
#
# Steps, each an OpenROAD session of its own (flow/flow.mk runs them in this order):
#   find   CORNERS=fast, ECO_MODE func then shift: endpoints whose hold slack is under ECO_HOLD_MARGIN get
#          swaps to RVT on their worst path (launch flop and data gates, LVT or SLVT, not the DAC lanes'
#          launch cells and not dont_touch ones), greedily by gain, until they reach the margin
#   check  CORNERS=slow, ECO_MODE func then shift: a swap is refused if the worst setup slack through the
#          cell falls under ECO_SETUP_MARGIN and below what it was without the swaps
#   apply  makes the swaps that stand on 5_4_eco.odb and writes 5_route.odb
#   report CORNERS=fast, ECO_MODE func then shift: hold on 5_route.odb; the stage fails if the worst
#          endpoint is worse than before the swaps and under the margin
# Parasitics come from the extraction that flow/eco_apply.tcl makes of the block after its own swaps.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(DPD_ROOT)/flow/eco_common.tcl

set step $::env(ECO_HOLD_STEP)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set swaps_file $::env(RESULTS_DIR)/5_4_eco_hold_swaps.tcl
set db [ord::get_db]

if {$step ni {find check apply report}} {
  puts "eco hold: unknown step $step"
  exit 1
}

# The swaps found so far: a list of {instance from to} with a status, kept in order
set ::swaps {}
proc eco_hold_swap {name from to status reason} {
  lappend ::swaps [list $name $from $to $status $reason]
}
proc write_swaps {} {
  set out [open $::swaps_file w]
  puts $out "# Hold ECO swaps found by flow/eco_hold.tcl (generated): instance, master, new master, status, reason"
  foreach swap $::swaps {
    puts $out [list eco_hold_swap {*}$swap]
  }
  close $out
}
if {$step eq "find" && $::env(ECO_MODE) eq "func"} {
  # The first session of the stage starts the list afresh
  write_swaps
}
if {![file exists $swaps_file]} {
  puts "eco hold: $swaps_file is missing"
  exit 1
}
source $swaps_file

# Apply: make the swaps that stand on the database and write it
if {$step eq "apply"} {
  read_db $::env(RESULTS_DIR)/5_4_eco.odb
  set block [ord::get_db_block]
  set made 0
  foreach swap $::swaps {
    lassign $swap name from to status
    if {$status ne "made"} {
      continue
    }
    set inst [$block findInst $name]
    set new [$db findMaster $to]
    if {$inst eq "NULL" || $new eq "NULL"} {
      puts "eco hold: $name or $to not found"
      exit 1
    }
    if {[[$inst getMaster] getName] ne $from} {
      puts "eco hold: $name is a [[$inst getMaster] getName], not $from"
      exit 1
    }
    if {[eco_footprint [$inst getMaster]] ne [eco_footprint $new]} {
      puts "eco hold: $from and $to of $name differ in outline or pins"
      exit 1
    }
    $inst swapMaster $new
    incr made
  }
  puts "eco hold: $made threshold swaps made, no wire changed"
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# The timing sessions: one corner, one mode
set eco_corner $::env(CORNERS)
if {[llength $eco_corner] != 1} {
  puts "eco hold: name one corner, not $eco_corner"
  exit 1
}
set mode $::env(ECO_MODE)
set sdc $::env(DPD_ROOT)/constraints/dpd_$mode.sdc
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
set odb $::env(RESULTS_DIR)/[expr {$step eq "report" ? "5_route.odb" : "5_4_eco.odb"}]
foreach file [list $sdc $spef $odb] {
  if {![file exists $file]} {
    puts "eco hold: missing $file"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set block [ord::get_db_block]
puts "eco hold: $step on [file tail $odb], $mode constraints, corner $eco_corner"

# An endpoint by a name that finds it again after cells change: the database's instance name, whose
# brackets are escaped, and the pin's, escaped here; or a port
proc pin_key {pin} {
  if {[$pin is_top_level_port]} {
    return [list port [get_full_name $pin]]
  }
  set inst [[sta::sta_to_db_inst [$pin instance]] getName]
  return [list pin $inst/[string map {[ \\[ ] \\]} [get_property $pin lib_pin_name]]]
}
proc key_object {key} {
  lassign $key kind name
  set found [expr {$kind eq "port" ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {[llength $found] != 1} {
    puts "eco hold: $kind $name found [llength $found] times"
    exit 1
  }
  return $found
}
# Worst slack of each endpoint under a margin, as a list of {key slack}, worst first
proc short_ends {delay margin} {
  set ends [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    set key [pin_key [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $ends $key] || $slack < [dict get $ends $key]} {
      dict set ends $key $slack
    }
  }
  set list {}
  dict for {key slack} $ends {
    lappend list [list $key $slack]
  }
  return [lsort -real -index 1 $list]
}
proc hold_to {key} {
  set path_end [lindex [find_timing_paths -path_delay min -to [key_object $key] -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    puts "eco hold: no hold path to [lindex $key 1]"
    exit 1
  }
  return $path_end
}
proc short_line {label ends} {
  set worst [expr {[llength $ends] ? [format "%.1f ps" [lindex $ends 0 1]] : "none"}]
  puts [format "eco hold %s %s %s: %d endpoints under %.1f ps, worst %s" $label $::mode $::eco_corner \
    [llength $ends] $::hold_margin $worst]
}
# Worst setup slack of the paths through a cell and, for a flop, of those that end at it
proc setup_through {name} {
  set cell [get_cells $name]
  set worst ""
  foreach {option direction} {-through output -to input} {
    set pins [get_pins -of_objects $cell -filter "direction == $direction"]
    foreach path_end [find_timing_paths -path_delay max $option $pins -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
proc swap_cell {name master} {
  replace_cell [get_cells $name] $master
}
# The RVT twin of a launch flop or data gate that may change, or "" for none
proc rvt_twin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return ""
  }
  if {[regexp {^u_lanes\.u_launch_lane} [string map {\\ {}} [$inst getName]]]} {
    return ""
  }
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base flavour] || [string match ICG* $base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_R
  set new [$::db findMaster $twin]
  if {$new eq "NULL" || [eco_footprint $master] ne [eco_footprint $new]} {
    return ""
  }
  return $twin
}

# The swaps found in earlier sessions stand in this one's timing; the report reads them from the database
if {$step ne "report"} {
  foreach swap $::swaps {
    lassign $swap name from to status
    if {$status eq "made"} {
      swap_cell $name $to
    }
  }
}

if {$step eq "find"} {
  set ends [short_ends min $hold_margin]
  short_line find $ends
  foreach entry $ends {
    set key [lindex $entry 0]
    set path_end [hold_to $key]
    set slack [get_property $path_end slack]
    if {$slack >= $hold_margin} {
      continue
    }
    # Candidates: every cell of the data path but the capturing one
    set names {}
    foreach point [lrange [get_property $path_end points] 0 end-1] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [[sta::sta_to_db_inst [$pin instance]] getName]
      if {$inst ni $names} {
        lappend names $inst
      }
    }
    set gains {}
    foreach name $names {
      set inst [$block findInst $name]
      set twin [rvt_twin $inst]
      if {$twin eq ""} {
        continue
      }
      set from [[$inst getMaster] getName]
      swap_cell $name $twin
      set gain [expr {[get_property [hold_to $key] slack] - $slack}]
      swap_cell $name $from
      lappend gains [list $name $from $twin $gain]
    }
    set gains [lsort -real -decreasing -index 3 $gains]
    set now $slack
    foreach candidate $gains {
      if {$now >= $hold_margin} {
        break
      }
      lassign $candidate name from twin gain
      if {$gain <= 0} {
        break
      }
      swap_cell $name $twin
      set now [get_property [hold_to $key] slack]
      eco_hold_swap $name $from $twin made "for [lindex $key 1] in $mode at $eco_corner"
      puts [format "eco hold: %s %s -> %s, %s now %.1f ps" $name $from $twin [lindex $key 1] $now]
    }
    puts [format "eco hold: %s %.1f -> %.1f ps (%d candidates)" [lindex $key 1] $slack $now [llength $gains]]
  }
  write_swaps
  exit
}

if {$step eq "check"} {
  # Setup through each swapped cell, without the swaps and with them, until no swap is refused
  set made {}
  foreach swap $::swaps {
    lassign $swap name from to status
    if {$status eq "made"} {
      lappend made $name
    }
  }
  foreach swap $::swaps {
    lassign $swap name from to status
    if {$status eq "made"} {
      swap_cell $name $from
    }
  }
  set before [dict create]
  foreach name $made {
    dict set before $name [setup_through $name]
  }
  set refused 1
  while {$refused} {
    set refused 0
    foreach swap $::swaps {
      lassign $swap name from to status
      if {$status eq "made"} {
        swap_cell $name $to
      }
    }
    set index 0
    foreach swap $::swaps {
      lassign $swap name from to status reason
      if {$status eq "made"} {
        set after [setup_through $name]
        set was [dict get $before $name]
        puts [format "eco hold check %s %s: %s setup through it %s -> %s ps" $mode $eco_corner $name $was $after]
        if {$after ne "" && $after < $setup_margin && ($was eq "" || $after < $was)} {
          lset ::swaps $index [list $name $from $to refused \
            [format "%s; refused: setup %.1f ps in %s at %s" $reason $after $mode $eco_corner]]
          incr refused
        }
      }
      incr index
    }
    if {$refused} {
      puts "eco hold check: $refused swaps refused, timing again without them"
      foreach swap $::swaps {
        lassign $swap name from to status
        swap_cell $name $from
      }
    }
  }
  write_swaps
  exit
}

if {$step eq "report"} {
  # The swaps are in the database read here; those of the list confirm it
  foreach swap $::swaps {
    lassign $swap name from to status
    set master [[[$block findInst $name] getMaster] getName]
    if {$status eq "made" && $master ne $to} {
      puts "eco hold: $name is a $master in [file tail $odb], not $to"
      exit 1
    }
  }
  set ends [short_ends min $hold_margin]
  short_line report $ends
  # Worst before the swaps, from the find session's log of the same mode and corner
  set log [file join $::env(LOG_DIR) 5_4_eco_hold_find_$mode.log]
  if {![file exists $log]} {
    puts "eco hold: missing $log"
    exit 1
  }
  set f [open $log]
  set text [read $f]
  close $f
  if {![regexp "eco hold find $mode $eco_corner: \[0-9\]+ endpoints under \[0-9.\]+ ps, worst (none|-?\[0-9.\]+)" $text -> before]} {
    puts "eco hold: no figure of the find step in $log"
    exit 1
  }
  if {$before eq "none"} {
    set before $hold_margin
  }
  if {[llength $ends] && [lindex $ends 0 1] < $before - 0.05} {
    puts [format "eco hold: worst hold %.1f ps is worse than %.1f ps before the swaps" [lindex $ends 0 1] $before]
    exit 1
  }
  exit
}
