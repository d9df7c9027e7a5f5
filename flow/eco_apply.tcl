# Routed-database ECO, second session: make the changes
# The changes come from flow/eco_timing.tcl and are threshold swaps only. Each keeps the cell's outline,
# place and pins, which is checked here, so every wire stays as it is and no routing is needed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set eco_setup_margin $::env(ECO_SETUP_MARGIN)
set eco_hold_margin $::env(ECO_HOLD_MARGIN)
source $::env(DPD_ROOT)/flow/eco_common.tcl

set changes [open $::env(RESULTS_DIR)/5_4_eco_changes.tcl]
set lines [split [read $changes] "\n"]
close $changes

set swapped 0
proc eco_cell {name master x y orient} {
  set inst [$::block findInst $name]
  set new [$::db findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "eco: $name or $master not found"
  }
  lassign [$inst getLocation] old_x old_y
  if {$old_x != $x || $old_y != $y || [$inst getOrient] ne $orient} {
    error "eco: $name would move, which needs routing"
  }
  if {[eco_footprint [$inst getMaster]] ne [eco_footprint $new]} {
    error "eco: [[$inst getMaster] getName] and $master of $name differ in outline or pins"
  }
  $inst swapMaster $new
  incr ::swapped
}
foreach line $lines {
  if {[regexp {^eco_cell } $line]} {
    eval $line
  } elseif {[regexp {^eco_} $line]} {
    error "eco: change that needs routing: $line"
  }
}
puts "eco: $swapped threshold swaps made, no wire changed"

# Centre the DAC lane windows: the data cells of each lane in LVT
# Each DAC data pin leaves through the same chain as its lane clock: launch flop, inverter, XOR and
# buffer. The data chain carries more load (its inverter also feeds the other edge's XOR), and sign-off
# of run r15 read the data 81 ps after the lane clock at SS: setup +2.1 ps and hold +70.9 ps against the
# +-120 ps window, setup +29.7 ps and hold +89.8 ps at FF. The lane paths are timed only against the
# forwarded clock, one corner at a time, so no repair of the flow sees them. With the data chain's
# inverters, XOR and buffer in LVT and the clock chain left in RVT, the same run's routed block read
# setup +36.1 and hold +44.6 ps at SS, +41.1 and +82.0 ps at FF (sign-off's constraints and SPEF, cells
# swapped in the timer). An LVT cell has the RVT cell's outline and pins, so no wire changes.
set lane_swaps 0
set lane_bits 0
foreach inst [$block getInsts] {
  # The database keeps the brackets of a name escaped
  if {![regexp {^u_lanes\.u_launch_lane[0-3]_data\[[0-9]+\]\.u_pin\.u_xor$} [string map {\\ {}} [$inst getName]]]} {
    continue
  }
  incr lane_bits
  set cells [list $inst [$block findInst [string map {u_xor u_buffer} [$inst getName]]]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
      lappend cells [$driver getInst]
    }
  }
  foreach cell $cells {
    if {$cell eq "NULL"} {
      error "eco: a cell of lane bit [$inst getName] was not found"
    }
    set master [[$cell getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
      error "eco: lane cell [$cell getName] is a $master, not a kit cell of known threshold"
    }
    if {$flavour eq "L"} {
      continue
    }
    set new [$db findMaster ${base}_ASAP7_75t_L]
    if {$new eq "NULL" || [eco_footprint [$cell getMaster]] ne [eco_footprint $new]} {
      error "eco: no LVT cell with the outline and pins of $master for [$cell getName]"
    }
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $cell swapMaster $new
    $cell setDoNotTouch $kept
    incr lane_swaps
  }
}
if {$lane_bits != 32} {
  error "eco: found $lane_bits DAC data bits, expected 32"
}
puts "eco: $lane_swaps lane data cells of $lane_bits bits swapped to LVT, no wire changed"

# Write the database before extraction
# Extraction rewrites each net's wire encoding in the database, and a database written after it had lost
# four fifths of its wire entries (run r09: 2,815,408 before, 516,235 after), which sign-off's routing and
# DRC checks then failed by the thousand.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Timing with the block extracted again, for the report only
define_process_corner -ext_model_index 0 X
eco_extract 5_4_eco_after
eco_report after
