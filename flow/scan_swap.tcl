# Scan flop insertion

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en == "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

# Swap every plain flop for its scan twin
# ASAP7 has QN-only scan flops of the same drive (SDFH rising, SDFL falling), so D, CLK and QN keep their
# nets. The extra pins rule out swapMaster, so each flop is rebuilt under its own name. Synchronizer first
# stages stay plain, so that no chain starts or ends on one.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
    continue
  }
  if {[string match $::env(SYNC_FIRST_STAGE) [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set pins {}
  foreach pin {D CLK QN} {
    dict set pins $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    if {$net != "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  odb::dbInst_destroy $inst
  incr swapped
}

# Fail on a flop that has no scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master] && [lsearch -exact $kept [$inst getName]] < 0} {
    utl::error FLW 932 "Flop [$inst getName] ($master) has no scan twin."
  }
}
puts "scan: swapped $swapped flops, kept [llength $kept] synchronizer first stages plain"
