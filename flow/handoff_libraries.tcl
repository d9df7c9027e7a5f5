# Kit and SRAM libraries of a corner

# Write a copy of a kit flop library whose clock gates pass the clock whatever their enables
# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at 1 while the falling arc of GCLK
# carries the condition "(ENA) + (!ENA * SE)", so in scan shift every gated register would lose its
# clock. The copy drops that condition from the falling arc and keeps every table.
proc handoff_gated_copy {library folder} {
  set handle [open $library]
  set lines [split [read $handle] "\n"]
  close $handle
  set kept {}
  set dropped 0
  foreach line $lines {
    if {[string trim $line] eq {when : "(ENA) + (!ENA * SE)";} &&
        [string trim [lindex $kept end]] eq "timing_type : combinational_fall;"} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped == 0} {
    error "no clock gate condition found in $library"
  }
  file mkdir $folder
  set copy [file join $folder [file tail $library]]
  set handle [open $copy w]
  puts -nonewline $handle [join $kept "\n"]
  close $handle
  return $copy
}

# The same files as sign-off reads for each corner, in every threshold flavour
# The SRAM views are typical only and serve every corner. With a folder, the flop libraries are read from
# copies written there without the clock gate condition.
proc handoff_libraries {corner {folder ""}} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libraries {}
  foreach flavour {RVT LVT SLVT} {
    set flops $directory/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    if {$folder ne ""} {
      set flops [handoff_gated_copy $flops $folder]
    }
    lappend libraries $directory/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
      $directory/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
      $directory/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz $flops \
      $directory/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
  }
  lappend libraries $directory/fakeram7_256x32.lib $directory/fakeram_256x64.lib
  foreach library $libraries {
    if {![file exists $library]} {
      error "library $library not found"
    }
  }
  return $libraries
}
