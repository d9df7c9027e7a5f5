# Lane pin arrivals

source [file join [file dirname [info script]] corner.tcl]

# Report the arrivals at every lane pin by clock edge
# report_arrival gives one line per clock edge, with the early and late
# arrival of each transition. Every line must parse.
foreach lane {0 1 2 3} {
  set ports [concat [get_ports dac${lane}_clk] [get_ports dac${lane}_data[*]]]
  if {[llength $ports] != 9} {
    error "lane $lane has [llength $ports] ports, expected 9"
  }
  foreach port $ports {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_arrival $port
    set text [sta::redirect_string_end]
    set found 0
    foreach line [split $text "\n"] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge rise_early rise_late fall_early fall_late]} {
        error "unparsed arrival line at $name: $line"
      }
      set edge [expr {$edge eq "^" ? "rise" : "fall"}]
      puts "arrival $lane $name $clock $edge $rise_early $rise_late $fall_early $fall_late"
      incr found
    }
    if {$found == 0} {
      error "no arrival at $name"
    }
  }
}
puts "lanes: done"
