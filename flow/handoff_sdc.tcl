# Standalone hand-off constraints

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc [file normalize $::env(HANDOFF_SOURCE_SDC)]
puts "handoff sdc: $mode mode at the $corner corner, from $source_sdc"

# Read the corner's libraries, the routed block and its parasitics
source [file join [file dirname [info script]] handoff_libraries.tcl]
foreach library [handoff_libraries $corner $::env(HANDOFF_WORK)/liberty] {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

namespace eval handoff_sdc {
  variable calls {}
  variable lines {}
  variable commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock set_clock_groups set_timing_derate set_case_analysis set_driving_cell
    set_input_transition set_load set_input_delay set_output_delay set_multicycle_path set_max_delay
    set_min_delay set_false_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
    set_units group_path
  }

  # Record a constraint with the lines of the project's file that made it, outermost first
  proc record {command arguments} {
    variable calls
    variable source_file
    set sites {}
    for {set level 1} {$level < [info frame]} {incr level} {
      set frame [info frame $level]
      if {[dict get $frame type] eq "source" && [dict get $frame file] eq $source_file} {
        lappend sites [dict get $frame line]
      }
    }
    if {![llength $sites]} {
      error "handoff sdc: $command was called outside $source_file"
    }
    lappend calls [list $command $arguments $sites]
  }

  # Replace each command by one that records it and then runs it
  proc wrap {} {
    variable commands
    foreach command $commands {
      rename ::$command ::handoff_sdc::real_$command
      # OpenSTA reads the calling command's text as a list, so the call is built with linsert.
      proc ::$command {args} [format {
        ::handoff_sdc::record %1$s $args
        uplevel 1 [linsert $args 0 ::handoff_sdc::real_%1$s]
      } $command]
    }
  }

  # Stop on any constraint command in the project's file that is not recorded
  proc check_commands {} {
    variable commands
    variable lines
    set number 0
    foreach line $lines {
      incr number
      if {[regexp {^\s*(create_\w+|set_\w+|unset_\w+|remove_\w+|reset_\w+|group_path)\M} $line -> word] &&
          $word ni $commands} {
        error "handoff sdc: line $number uses $word, which this script does not carry over"
      }
    }
  }

  # The comment block above a line of the project's file
  # Plain Tcl lines between the comment and the constraint (variables, an if) are passed over, but
  # not another constraint, nor the line of an enclosing loop, whose own comment is taken there.
  proc comment_above {line floor} {
    variable lines
    variable commands
    set block {}
    for {set index [expr {$line - 2}]} {$index >= $floor} {incr index -1} {
      set text [string trim [lindex $lines $index]]
      if {[string match "#*" $text]} {
        set block [linsert $block 0 $text]
        continue
      }
      if {[llength $block] || $text eq "" || [lindex [split $text] 0] in $commands} {
        break
      }
    }
    return $block
  }
}

# Read the project's constraints as sign-off does
# They count the port budgets from the mean clock arrival at the registers through sign-off's helper and
# test variables that only the flow sets, so every constraint is recorded as it is made and written back
# below as plain SDC, with each reference pin replaced by its clock arrival at this corner.
set handoff_sdc::source_file $source_sdc
set handle [open $source_sdc]
set handoff_sdc::lines [split [read $handle] "\n"]
close $handle
handoff_sdc::check_commands
handoff_sdc::wrap
set ::clock_tree_built 1
source $source_sdc
puts "handoff sdc: [llength $handoff_sdc::calls] constraints recorded"

# Every clock must end propagated by a recorded command
set propagated {}
foreach call $handoff_sdc::calls {
  lassign $call command arguments
  if {$command eq "set_propagated_clock"} {
    foreach clock [lindex $arguments end] {
      lappend propagated [get_name $clock]
    }
  }
}
foreach clock [all_clocks] {
  if {[get_name $clock] ni $propagated} {
    error "handoff sdc: [get_name $clock] is not propagated by the constraints"
  }
}

namespace eval handoff_sdc {
  variable buses {}

  # Note the width of each bus port, to write a whole bus as NAME[*]
  proc note_buses {} {
    variable buses
    foreach port [get_ports *] {
      if {[regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> base bit]} {
        dict lappend buses $base $bit
      }
    }
  }

  proc braced {text} {
    if {[regexp {^[-\w.*/]+$} $text]} {
      return $text
    }
    return "{$text}"
  }

  # Name ports, whole buses as NAME[*]
  proc port_names {ports} {
    variable buses
    set names [lmap port $ports { get_full_name $port }]
    set bits {}
    foreach name $names {
      if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend bits $base $bit
      }
    }
    set written {}
    foreach name $names {
      if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        set have [lsort -integer -unique [dict get $bits $base]]
        if {$have eq [lsort -integer -unique [dict get $buses $base]]} {
          if {"$base\[*\]" ni $written} {
            lappend written "$base\[*\]"
          }
          continue
        }
      }
      lappend written $name
    }
    return $written
  }

  # Write a list of design objects as get_* commands, one for each kind
  proc objects {value} {
    set kinds {}
    foreach item $value {
      if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
        return ""
      }
      dict lappend kinds $kind $item
    }
    set parts {}
    dict for {kind items} $kinds {
      switch $kind {
        Port { lappend parts "\[get_ports [braced [join [port_names $items]]]\]" }
        Pin { lappend parts "\[get_pins [braced [join [lmap item $items { get_full_name $item }]]]\]" }
        Instance { lappend parts "\[get_cells [braced [join [lmap item $items { get_full_name $item }]]]\]" }
        Net { lappend parts "\[get_nets [braced [join [lmap item $items { get_full_name $item }]]]\]" }
        Clock { lappend parts "\[get_clocks [braced [join [lmap item $items { get_name $item }]]]\]" }
        LibertyCell {
          lappend parts "\[get_lib_cells [braced [join [lmap item $items { format */%s [$item name] }]]]\]"
        }
        default { error "handoff sdc: no way to name a $kind" }
      }
    }
    if {[llength $parts] > 1} {
      return "\[concat [join $parts]\]"
    }
    return [lindex $parts 0]
  }

  # The clock arrival at a reference pin, as OpenSTA counts it for a port delay
  proc reference_arrival {pin clock edge side} {
    set found ""
    set vertex [lindex [$pin vertices] 0]
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name mark]} {
          continue
        }
        if {$name ne $clock || $mark ne [expr {$edge eq "rise" ? "^" : "v"}]} {
          continue
        }
        set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
        set arrival [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
        if {$found eq "" || ($side eq "max" && $arrival > $found) || ($side eq "min" && $arrival < $found)} {
          set found $arrival
        }
      }
      $paths finish
    }
    if {$found eq ""} {
      error "handoff sdc: no $side arrival of $clock ($edge) at [get_full_name $pin]"
    }
    return $found
  }
}
handoff_sdc::note_buses

# Time the block, which also finds the clock arrivals at the reference pins
puts [format "handoff sdc: worst setup %.2f ps, worst hold %.2f ps with the project's constraints" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

namespace eval handoff_sdc {
  variable port_delay_flags {
    -rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included
  }

  proc clock_name {value} {
    if {[regexp {^_[0-9a-f]+_p_Clock$} $value]} {
      return [get_name $value]
    }
    return $value
  }

  # One argument as text, or "drop" when it names only clocks that the variant leaves out
  proc argument {value dropped} {
    if {[string is double -strict $value] || [regexp {^-[a-z_]+$} $value]} {
      return $value
    }
    if {[regexp {^_[0-9a-f]+_p_Clock$} [lindex $value 0]]} {
      set value [lmap clock $value { expr {[get_name $clock] in $dropped ? [continue] : $clock} }]
      if {![llength $value]} {
        return drop
      }
    }
    set text [objects $value]
    if {$text ne ""} {
      return $text
    }
    if {$value in $dropped} {
      return drop
    }
    if {[llength $value] > 1 || ![regexp {^[-\w.*/]+$} $value]} {
      return "{$value}"
    }
    return $value
  }

  # A port delay with its reference pin replaced by the clock arrival there, one line for each of -min and -max
  proc port_delay {command arguments dropped} {
    variable port_delay_flags
    set flags {}
    set keys {}
    set positional {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      if {$word in {-clock -reference_pin}} {
        dict set keys $word [lindex $arguments [incr index]]
      } elseif {$word in $port_delay_flags} {
        lappend flags $word
      } else {
        lappend positional $word
      }
    }
    lassign $positional delay ports
    set clock [clock_name [dict get $keys -clock]]
    if {$clock in $dropped} {
      return {}
    }
    set head [list $command -clock $clock]
    set tail [list [argument $ports $dropped]]
    if {![dict exists $keys -reference_pin]} {
      return [list [join [concat $head $flags [list $delay] $tail]]]
    }
    if {"-clock_fall" in $flags} {
      error "handoff sdc: a reference pin on a falling clock edge is not carried over"
    }

    # Count -max from the latest and -min from the earliest clock arrival at the pin
    # The arrival moves an input's launch later and an output's capture later, so it is added to an input
    # delay and taken off an output delay.
    set sides [lmap side {min max} { expr {"-$side" in $flags ? $side : [continue]} }]
    if {![llength $sides]} {
      set sides {min max}
    }
    set others [lmap flag $flags { expr {$flag in {-min -max} ? [continue] : $flag} }]
    set pin [dict get $keys -reference_pin]
    set made {}
    foreach side $sides {
      set arrival [reference_arrival $pin $clock rise $side]
      set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
      set value [format %.3f [expr {$delay + $sign * $arrival}]]
      lappend made [join [concat $head [list -$side] $others [list $value] $tail]]
    }
    return $made
  }

  # The lines of one recorded constraint in a variant
  proc call_lines {command arguments variant dropped} {
    if {$variant eq "model" && $command in {create_generated_clock set_driving_cell}} {
      return {}
    }
    if {$command in {set_input_delay set_output_delay}} {
      return [port_delay $command $arguments $dropped]
    }
    set words [list $command]
    foreach value $arguments {
      set text [argument $value $dropped]
      if {$text eq "drop"} {
        return {}
      }
      lappend words $text
    }
    return [list [join $words]]
  }

  # Write one variant of the constraints
  # The model variant leaves out the forwarded lane clocks and the drivers: a timing view written with a
  # generated clock on an output port times that port against itself, and a driver on the clock ports
  # counts into every arc of the view.
  proc write_variant {path variant title notes} {
    variable calls
    variable lines
    set dropped {}
    if {$variant eq "model"} {
      foreach call $calls {
        lassign $call command arguments
        if {$command eq "create_generated_clock"} {
          lappend dropped [lindex $arguments [expr {[lsearch -exact $arguments -name] + 1}]]
        }
      }
    }
    set text [list "# $title" {*}[lmap note $notes { string cat "# " $note }]]
    set last {}
    set pending {}
    set written 0
    foreach call $calls {
      lassign $call command arguments sites
      set comment {}
      set floor 0
      foreach site $sites {
        lappend comment {*}[comment_above $site $floor]
        set floor $site
      }
      # Keep a left-out constraint's comment for the next one of its group, which no blank line parts from it
      set made [call_lines $command $arguments $variant $dropped]
      if {![llength $made]} {
        if {[llength $comment]} {
          set pending [list [lindex $sites end] $comment]
        }
        continue
      }
      if {![llength $comment] && [llength $pending]} {
        set gap [lrange $lines [lindex $pending 0] [expr {[lindex $sites end] - 2}]]
        if {[lsearch -regexp $gap {^\s*$}] < 0} {
          set comment [lindex $pending 1]
        }
      }
      set pending {}
      if {[llength $comment] && $comment ne $last} {
        lappend text "" {*}$comment
        set last $comment
      }
      lappend text {*}$made
      incr written [llength $made]
    }
    set handle [open $path w]
    puts $handle [join $text "\n"]
    close $handle
    puts "handoff sdc: wrote $written constraints to $path"
  }
}

# Write the hand-off constraints, and the timing view's where asked
set mode_title [dict get {func "functional mode" shift "scan shift mode"} $mode]
set source_name [file join [file tail [file dirname $source_sdc]] [file tail $source_sdc]]
set written_by "Written by flow/handoff_sdc.tcl from $source_name and the routed block 6_final.odb"
set odb_hash [lindex [exec sha256sum $::env(HANDOFF_ODB)] 0]
set sdc_hash [lindex [exec sha256sum $source_sdc] 0]
set hashes [list "6_final.odb sha256 $odb_hash" "$source_name sha256 $sdc_hash"]
set arrival_note [list \
  "The port delays count from this corner's mean clock arrival at the block's registers, so each corner" \
  "has a file of its own. Times are in ps and capacitances in fF."]
handoff_sdc::write_variant $::env(HANDOFF_SDC) full "Dianthus-DPD $mode_title at the $corner corner" \
  [list $written_by {*}$hashes {*}$arrival_note]
if {[info exists ::env(HANDOFF_MODEL_SDC)] && $::env(HANDOFF_MODEL_SDC) ne ""} {
  handoff_sdc::write_variant $::env(HANDOFF_MODEL_SDC) model \
    "Dianthus-DPD timing view constraints at the $corner corner" \
    [list $written_by {*}$hashes "without the lane clocks and the drivers, for write_timing_model"]
}

# Write the worst slack at each port under the project's constraints, for the read-back to compare
source [file join [file dirname [info script]] handoff_ports.tcl]
set count [handoff_port_slacks $::env(HANDOFF_PORTS) [lindex $hashes 0]]
puts "handoff sdc: wrote the worst slacks of $count ports to $::env(HANDOFF_PORTS)"
puts "handoff sdc: done"
