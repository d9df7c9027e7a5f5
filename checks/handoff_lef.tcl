# Hand-off abstract read as a chip reads it

set lef $::env(LEFCHECK_LEF)
puts "lef: $lef"
set problems 0
proc problem {message} {
  puts "lef: FAIL $message"
  incr ::problems
}

# Read the kit's technology and the abstract, and link the block into a top
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $lef
read_verilog $::env(LEFCHECK_TOP)
link_design dpd_top
set master [[ord::get_db] findMaster dpd]
if {$master eq "NULL"} {
  error "no macro dpd in $lef"
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "lef: dpd linked into dpd_top"

# Read the planned outline, pins and pin layers
source $::env(LEFCHECK_FLOORPLAN)
set handle [open $::env(LEFCHECK_PINS)]
set text [read $handle]
close $handle
if {![regexp {set layers \{([^\}]*)\}} $text -> layers]} {
  error "no pin layers found in $::env(LEFCHECK_PINS)"
}
lassign $::floorplan(die) x0 y0 width height
set planned {}
foreach {name side x y} $::floorplan(pins) {
  dict set planned $name [list $side $x $y]
}

# Check the outline
set size [list [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}]]
if {abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
  problem "outline [join $size { x }] um, planned $width x $height um"
}
if {[$master getType] ne "BLOCK"} {
  problem "class [$master getType], expected BLOCK"
}

# Check each signal pin's side, layer and place
set found {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {[llength $boxes] != 1} {
    problem "$name has [llength $boxes] shapes, expected one"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set left [expr {[$box xMin] / $dbu}]
  set right [expr {[$box xMax] / $dbu}]
  set bottom [expr {[$box yMin] / $dbu}]
  set top [expr {[$box yMax] / $dbu}]
  set side [expr {$left <= 0.0 ? "west" : $right >= $width ? "east" : $bottom <= 0.0 ? "south" : \
    $top >= $height ? "north" : "inside"}]
  set centre [expr {$side in {south north} ? ($left + $right) / 2 : ($bottom + $top) / 2}]
  if {![dict exists $planned $name]} {
    problem "$name is not in the floorplan's pin list"
    continue
  }
  lassign [dict get $planned $name] planned_side planned_x planned_y
  set planned_centre [expr {$planned_side in {south north} ? $planned_x : $planned_y}]
  if {$side ne $planned_side} {
    problem "$name is on the $side edge, planned $planned_side"
  } elseif {$layer ne [dict get $layers $side]} {
    problem "$name is on $layer, planned [dict get $layers $side]"
  } elseif {abs($centre - $planned_centre) > 0.05} {
    problem [format "%s is at %.3f um along the %s edge, planned %.3f um" $name $centre $side $planned_centre]
  }
  dict lappend found $side [list $centre $name]
}
foreach name [dict keys $planned] {
  if {[$master findMTerm $name] eq "NULL"} {
    problem "$name of the floorplan has no pin"
  }
}

# Check the order along each edge
foreach side {south west north} {
  set have [lmap entry [lsort -real -index 0 [dict get $found $side]] { lindex $entry 1 }]
  set want [lmap entry [lsort -real -index 1 [lmap {name entry} $planned {
    expr {[lindex $entry 0] eq $side ? [list $name [lindex $entry [expr {$side eq "west" ? 2 : 1}]]] : [continue]}
  }]] { lindex $entry 0 }]
  if {$have ne $want} {
    set index 0
    while {[lindex $have $index] eq [lindex $want $index]} {
      incr index
    }
    problem "$side pins leave the planned order at position $index:\
      [lindex $have $index], planned [lindex $want $index]"
  } else {
    puts "lef: [llength $have] $side pins in the planned order, on [dict get $layers $side]"
  }
}

# Check the supply pins
foreach {name type} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
    problem "no $type pin $name"
    continue
  }
  set layers_used [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]] {
    [$box getTechLayer] getName
  }]]
  if {$layers_used ne "M8"} {
    problem "$name has shapes on [join $layers_used {, }], expected M8 only"
  } else {
    puts "lef: $name on M8"
  }
}

# Check that M1 to M7 are blocked over the whole outline
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0 &&
        [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      set covered 1
    }
  }
  if {!$covered} {
    problem "no obstruction covers the whole outline on $layer"
  }
}
puts "lef: obstructions checked on M1 to M7"
puts "lef: $problems problems"
puts "lef: done"
