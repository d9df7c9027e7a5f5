# SRAM row placement

source $::env(FLOORPLAN_PARAMETERS)
set block [ord::get_db_block]

# Match each SRAM to its slot by instance name
# The table SRAMs sit under the datapath's table stage, one pair per antenna with one SRAM per tap. The
# capture SRAMs sit under the engine's capture unit, one for each stream.
set slot_patterns {
  capture_west {^fakeram_256x64 .*u_capture\.u_ref_memory\.}
  capture_east {^fakeram_256x64 .*u_capture\.u_obs_memory\.}
  table0_west {^fakeram7_256x32 .*u_table\.pair\\\[0\\\]\.u_pair\.u_tap0\.}
  table0_east {^fakeram7_256x32 .*u_table\.pair\\\[0\\\]\.u_pair\.u_tap1\.}
  table1_west {^fakeram7_256x32 .*u_table\.pair\\\[1\\\]\.u_pair\.u_tap0\.}
  table1_east {^fakeram7_256x32 .*u_table\.pair\\\[1\\\]\.u_pair\.u_tap1\.}
  table2_west {^fakeram7_256x32 .*u_table\.pair\\\[2\\\]\.u_pair\.u_tap0\.}
  table2_east {^fakeram7_256x32 .*u_table\.pair\\\[2\\\]\.u_pair\.u_tap1\.}
  table3_west {^fakeram7_256x32 .*u_table\.pair\\\[3\\\]\.u_pair\.u_tap0\.}
  table3_east {^fakeram7_256x32 .*u_table\.pair\\\[3\\\]\.u_pair\.u_tap1\.}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set assigned {}
foreach {slot pattern} $slot_patterns {
  set found {}
  foreach inst $macros {
    if {[regexp $pattern "[[$inst getMaster] getName] [$inst getName]"]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Slot $slot matches [llength $found] SRAMs, expected one."
  }
  dict set assigned $slot [lindex $found 0]
}
if {[llength $macros] != [dict size $assigned]} {
  utl::error FLW 912 "[llength $macros] macros in the design, [dict size $assigned] slots."
}

# Place each SRAM in its slot and fix it
foreach {slot x y orientation} $::floorplan(slots) {
  set inst [dict get $assigned $slot]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "macros: $slot [$inst getName] at $x $y $orientation"
}
