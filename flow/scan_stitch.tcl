# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

# Chains per clock domain, on consecutive scan ports
set domains {clk_core 5 clk_cfg 1 clk_tx 1 clk_obs 1}
set band [expr {round(10.0 * $dbu)}]

# Place a port buffer just inside the core next to its port
proc park_at_port {block buffer bterm} {
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Return the net behind a scan input port, through its port buffer
proc scan_input_net {block buffer_master index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block scan_in_$index]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set inner [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  park_at_port $block $buffer $bterm
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  return $inner
}

# Drive a scan output port from a chain through a buffer
proc connect_scan_output {block buffer_master index net} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old != "NULL"} {
    $bterm disconnect
    set ties [$old getITerms]
    if {[llength $ties] == 1 && [llength [$old getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex $ties 0] getInst]
      odb::dbNet_destroy $old
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  set outer [odb::dbNet_create $block scan_out_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outer
  $bterm connect $outer
  park_at_port $block $buffer $bterm
}

# Collect the scan flops of each domain
set total 0
foreach inst [$block getInsts] {
  incr total [string match SDF* [[$inst getMaster] getName]]
}
set found 0
set port 0
foreach {clock count} $domains {
  set flops {}
  foreach cell [all_registers -cells -clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend flops [list $row $key [$inst getName] $inst]
    }
  }
  incr found [llength $flops]

  # Order along serpentine bands, then cut into chains of equal length
  set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $count}]
    set last [expr {($chain + 1) * [llength $flops] / $count - 1}]
    set members [lrange $flops $first $last]

    # Put falling-edge flops first, so that each rising-edge flop after them still takes one bit a cycle
    set falling {}
    set rising {}
    foreach member $members {
      set inst [lindex $member 3]
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }

    # Link scan_in, the flops and scan_out
    # A fenced lane flop drives the next scan input through a buffer of its own, so that every launch flop
    # of a lane, data and clock alike, has the same load however far the chain goes from it.
    set net [scan_input_net $block $buffer_master $port]
    foreach inst [concat $falling $rising] {
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net == "NULL"} {
        set net [odb::dbNet_create $block scan_link_[$inst getId]]
        $output connect $net
      }
      if {[$inst getGroup] != "NULL"} {
        set buffer [odb::dbInst_create $block $buffer_master scan_isolation_[$inst getId]]
        set isolated [odb::dbNet_create $block scan_isolated_[$inst getId]]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $isolated
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        [$inst getGroup] addInst $buffer
        set net $isolated
      }
    }
    connect_scan_output $block $buffer_master $port $net
    puts "scan: chain $port on $clock holds [llength $members] flops ([llength $falling] falling edge)"
    incr port
  }
}

if {$found != $total} {
  utl::error FLW 941 "$found of $total scan flops belong to a functional clock domain."
}

# Connect the supplies of every cell added since the grid
global_connect
