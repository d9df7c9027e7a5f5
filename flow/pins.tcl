# Pin placement

source $::env(FLOORPLAN_PARAMETERS)
set block [ord::get_db_block]

# Place every pin on its edge
set layers {south M5 north M5 west M4}
set placed {}
foreach {name side x y} $::floorplan(pins) {
  if {[$block findBTerm $name] == "NULL"} {
    utl::error FLW 901 "Pin $name of the floorplan parameters is not a port of [$block getName]."
  }
  place_pin -pin_name $name -layer [dict get $layers $side] -location [list $x $y] -force_to_die_boundary
  lappend placed $name
}

# Fail on any port left without a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    utl::error FLW 902 "Port [$bterm getName] has no place in the floorplan parameters."
  }
}
puts "pins: placed [llength $placed] pins"
