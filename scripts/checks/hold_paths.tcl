# Hold buffers by mode, clock pair and path class

source [file join [file dirname [info script]] corner.tcl]

# Classify a path's start or end pin
proc pin_class {pin_name} {
  if {[string first / $pin_name] < 0} {
    return port
  }
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $inst_name]
  }
  if {$inst ne "NULL" && [string match fakeram* [[$inst getMaster] getName]]} {
    return sram
  }
  if {[string match $::env(SYNC_FIRST_STAGE) $inst_name]} {
    return synchronizer
  }
  return register
}

proc is_hold {inst} {
  expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

# Follow each chain of hold buffers to the pins it ends on
set dbu [$block getDbUnitsPerMicron]
set table [open $work/hold_paths.tsv w]
set chains 0
foreach start [$block getInsts] {
  if {![is_hold $start]} {
    continue
  }
  set driver [[[$start findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
    continue
  }
  incr chains
  set members {}
  set scan 0
  set other 0
  set pending [list $start]
  while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    lappend members $inst
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend pending [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set scan 1
      } else {
        set other 1
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      set other 1
    }
  }
  set mode [expr {$scan && $other ? "both" : ($scan ? "shift" : "functional")}]

  # Time the worst functional path through the chain
  set class "-"
  if {$other} {
    set worst ""
    foreach path [find_timing_paths -path_delay min -through [sta::find_pin "[$start getName]/A"] \
                    -endpoint_path_count 1 -group_path_count 1000] {
      if {[string match */SI [get_full_name [get_property $path endpoint]]]} {
        continue
      }
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      set class "untimed in this mode"
    } else {
      set launch [get_property $worst startpoint_clock]
      set capture [get_property $worst endpoint_clock]
      set class [format "%s to %s, %s to %s" \
        [expr {$launch eq "" ? "none" : [get_name $launch]}] [expr {$capture eq "" ? "none" : [get_name $capture]}] \
        [pin_class [get_full_name [get_property $worst startpoint]]] \
        [pin_class [get_full_name [get_property $worst endpoint]]]]
    }
  }
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $table [join [list [string map {\\ {}} [$inst getName]] [$master getName] $mode $class $area] "\t"]
  }
}
close $table
puts "holds: $chains chains of hold buffers written to $work/hold_paths.tsv"
