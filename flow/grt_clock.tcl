# Clock routing: M5 to M7, and a double-width rule on the trunks
# The plan routes the clock trees on M5 to M7, whose resistance is well below that of the lower layers,
# and gives their trunks twice the width and spacing. Without this hook the platform holds clock nets to
# M4 and up; the global router applies that to the nets that drive clock cells only, and leaf nets route
# on any layer (run r19: trunks 95% on M4 to M7, leaves 70% on M2 and M3). Run r19b found the cost of the
# hook: the trunks take the tracks over the SRAMs, which block M1 to M4, and signal nets between the pairs'
# channels then go round the SRAM row on M2 and M3 (-309 ps before repair, against -52 ps without it).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)

# The rule: twice the layer's own width and spacing on M5 to M7
set dbu [$block getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {2.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings

# A trunk net is a clock net that drives only other clock cells, no register and no SRAM
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set trunk 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock] || !([string match {BUF*} $name] || [string match {INV*} $name] ||
                               [string match {ICG*} $name] || [string match {AO22*} $name])} {
      set trunk 0
      break
    }
  }
  if {$trunk && $loads > 0} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "clock routing: M5 to $::env(MAX_ROUTING_LAYER), double-width rule on $trunks trunk nets"
if {$trunks == 0} {
  utl::error FLW 937 "No clock trunk net found."
}
