# Worst slack at each port

# Write each data port's worst setup and hold slack, "none" where no path is timed or the port drives
# no cell (the unread AXI address bits). The clock ports and the forwarded clock outputs are left out.
proc handoff_port_slacks {path header} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set lines [list "# $header"]
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
                  [concat [all_inputs] [all_outputs]]] {
    set name [get_full_name $port]
    if {$name in $sources} {
      continue
    }
    set line [list $name]
    set loads 1
    if {[get_property $port direction] eq "input"} {
      set loads [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    }
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {$loads && [string is double -strict $slack] && abs($slack) < 1e20} {
        lappend line [format %.3f $slack]
      } else {
        lappend line none
      }
    }
    lappend lines [join $line]
  }
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
  return [expr {[llength $lines] - 1}]
}
