# Hand-off constraints read back in OpenSTA

set corner $::env(READBACK_CORNER)
set handoff $::env(READBACK_HANDOFF)
set sdc $::env(READBACK_SDC)
set spef $::env(READBACK_SPEF)
puts "readback: [file tail $sdc] with [file tail $spef] at the $corner corner"

# Read the kit's and the SRAMs' libraries of the corner
source $::env(READBACK_LIBRARIES)
suppress_msg 1212
foreach library [handoff_libraries $corner $::env(READBACK_WORK)/liberty] {
  read_liberty $library
}

# Read the hand-off netlist and parasitics
read_verilog $handoff/dpd.v
link_design dpd
read_spef $spef

# Read the constraints
# Every warning between the two markers counts as an unmatched object.
puts "readback: sdc start"
read_sdc $sdc
puts "readback: sdc end"

# Sort what check_setup lists
# A forwarded clock's output port carries a clock, not data. An endpoint or port is still bounded when
# each path through it has a path delay (the asynchronous resets). A port whose paths all stop short of
# the endpoints that check_setup lists, at pins that this mode's constants block, needs no delay.
# Anything else is unconstrained.
sta::redirect_string_begin
check_setup -verbose
set findings [sta::redirect_string_end]
set listed [dict create]
set kind ""
foreach line [split $findings "\n"] {
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
    continue
  }
  if {[string trim $line] ne ""} {
    dict lappend listed $kind [string trim $line]
  }
}
set loose {}
dict for {kind names} $listed {
  if {[string match "unconstrained endpoint*" $kind]} {
    set loose $names
  }
}
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}

proc bounded {direction object} {
  set found 0
  foreach path [find_timing_paths -$direction $object -path_delay min_max -unconstrained -group_path_count 1000 \
                  -endpoint_path_count 1] {
    if {abs([get_property $path slack]) < 1e20} {
      set found 1
    } elseif {[get_full_name [get_property $path endpoint]] in $::loose} {
      return 0
    }
  }
  return [expr {$found ? 1 : 2}]
}

dict for {kind names} $listed {
  foreach name $names {
    if {![string match "*missing set_*_delay" $kind] && ![string match "unconstrained endpoint*" $kind]} {
      puts "readback: unconstrained $name ($kind)"
      continue
    }
    set object [get_ports -quiet $name]
    if {![llength $object]} {
      set object [get_pins -quiet $name]
    }
    if {![llength $object]} {
      puts "readback: unconstrained $name (not found)"
    } elseif {$name in $sources} {
      puts "readback: accepted $name, a clock source"
    } else {
      set direction [expr {[string match "input*" $kind] ? "from" : "to"}]
      switch [bounded $direction $object] {
        0 { puts "readback: unconstrained $name ($kind)" }
        1 { puts "readback: accepted $name, every path through it has a path delay" }
        2 { puts "readback: accepted $name, blocked by this mode's constants" }
      }
    }
  }
}

# Report the worst slacks
foreach {kind side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack] 0]
  if {$path eq ""} {
    error "no $kind path found"
  }
  puts [format "readback: %s %.3f %s" $kind [get_property $path slack] \
    [get_full_name [get_property $path endpoint]]]
}

# Write the worst slack at each port, to compare with the project's constraints on the routed block
source [file join [file dirname $::env(READBACK_LIBRARIES)] handoff_ports.tcl]
set count [handoff_port_slacks $::env(READBACK_WORK)/ports.txt "read back from [file tail $sdc]"]
puts "readback: ports $count"
puts "readback: done"
