# Clock arrivals at the sinks

source [file join [file dirname [info script]] corner.tcl]

# Find the SRAM clock pins
set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"]] {
  if {[get_property $pin lib_pin_name] eq "clk"} {
    lappend sram_pins $pin
  }
}
puts "clocks: [llength $sram_pins] SRAM clock pins"

# Report every register clock pin of each clock
# A falling-edge register is measured on the clock's falling edge, so half a
# period comes off its arrival.
set counted 0
foreach clock {clk_core clk_cfg clk_tx clk_obs} {
  set period [get_property [get_clocks $clock] period]
  set groups [list rise [all_registers -rise_clock $clock -clock_pins] fall [all_registers -fall_clock $clock -clock_pins]]
  if {$clock eq "clk_core"} {
    lappend groups sram $sram_pins
  }
  foreach {edge pins} $groups {
    set transition [expr {$edge eq "fall" ? "fall" : "rise"}]
    set offset [expr {$edge eq "fall" ? $period / 2.0 : 0.0}]
    foreach pin $pins {
      set late [get_property $pin arrival_max_$transition]
      set early [get_property $pin arrival_min_$transition]
      if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        puts "noarrival $clock $edge [get_full_name $pin]"
        continue
      }
      set net [get_full_name [get_nets -of_objects $pin]]
      puts [format "sink %s %s %.2f %.2f %s %s" $clock $edge [expr {$late - $offset}] [expr {$early - $offset}] \
        $net [get_full_name $pin]]
    }
    incr counted [llength $pins]
  }
}

# Report the registers of the clk_core and clk_cfg crossings
# Each crossing register is the launch or capture register of a path between the two clocks.
set crossing {}
foreach {from to} {clk_cfg clk_core clk_core clk_cfg} {
  foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 \
      -endpoint_path_count 1] {
    dict set crossing [get_full_name [get_property $path_end startpoint]] $from
    dict set crossing [get_full_name [get_property $path_end endpoint_clock_pin]] $to
  }
}
dict for {name clock} $crossing {
  set pin [get_pins $name]
  if {[get_property $pin is_register_clock] == 1} {
    puts [format "crossing %s %.2f %s" $clock [get_property $pin arrival_max_rise] $name]
  }
}

# Count registers that no functional clock reaches
set registers [llength [all_registers -clock_pins]]
puts "registers: $registers register clock pins, [expr {$counted - [llength $sram_pins]}] on a functional clock"
puts "clocks: done"
