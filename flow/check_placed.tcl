# Placed design checks

# The design, its libraries and one mode's constraints come from the environment: CHECK_ODB, CHECK_SDC and
# CHECK_MODE (func, shift or flow).
set odb_file $::env(CHECK_ODB)
set sdc_file $::env(CHECK_SDC)
set mode $::env(CHECK_MODE)
set failures 0

proc fail {message} {
  global failures
  puts "check: FAIL $message"
  incr failures
}

# Read the design
foreach file [list $odb_file $sdc_file] {
  if {![file exists $file]} {
    puts "check: FAIL missing $file"
    exit 1
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
puts "check: read $odb_file"

# Record object queries that match nothing
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check_original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [eval [linsert $args 0 ::check_original_COMMAND]]
    if {[llength $found] == 0} {
      lappend ::empty_queries "COMMAND $args"
    }
    return $found
  }]
}
set ::empty_queries {}

# Record every exception as it is read
# OpenSTA reads each caller's command text as a list to find the SDC line, so the wrappers avoid {*}.
foreach command {set_max_delay set_false_path set_multicycle_path} {
  rename ::$command ::check_original_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::exceptions [list COMMAND $args [info script]]
    eval [linsert $args 0 ::check_original_COMMAND]
  }]
}
set ::exceptions {}

read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
puts "check: read $sdc_file as mode $mode"
foreach query $::empty_queries {
  fail "constraint matches nothing: $query"
}

# Check that every exception covers some path
# Each exception's start, through and end points are searched for one timed path, without the exception's
# own values. An exception from a file that this one sources is judged in that file's own mode.
set judged 0
foreach exception $::exceptions {
  lassign $exception command arguments script
  if {[file tail $script] ne [file tail $sdc_file]} {
    continue
  }
  incr judged
  set search {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through -rise_from -rise_to -fall_from -fall_to}} {
      lappend search $word [lindex $arguments [incr index]]
    }
  }
  set paths [find_timing_paths {*}$search -path_delay max -group_path_count 1 -unconstrained]
  if {[llength $paths] == 0} {
    fail "$command $arguments covers no path"
  }
}
puts "check: $judged of [llength $::exceptions] exceptions judged in this mode, each covers a path"

# Check for unconstrained endpoints, unclocked registers, loops and generated clocks
# Ports without a delay are allowed only where the constraints say why: case analysis, a bound on an
# asynchronous input, or a forwarded clock, which OpenSTA does not time as data on its own port. Shift mode holds scan_en at 1, which stops OpenSTA at every ICG (its registers
# look unclocked there), so registers are judged in the functional and flow modes.
set allowed_inputs [dict get {
  func {rst_core_n rst_cfg_n test_mode scan_en scan_clk}
  shift {rst_core_n rst_cfg_n test_mode scan_en clk_core clk_cfg clk_tx clk_obs}
  flow {rst_core_n rst_cfg_n test_mode}
} $mode]
set judge_registers [expr {$mode ne "shift"}]
set forwarded_clocks {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    foreach source [$clock sources] {
      lappend forwarded_clocks [get_full_name $source]
    }
  }
}

# Allow the register inputs that only an asynchronous port reaches under its bound
set asynchronous_endpoints {}
foreach exception $::exceptions {
  lassign $exception command arguments script
  set from [lsearch -exact $arguments -from]
  if {$command eq "set_max_delay" && $from >= 0} {
    foreach object [lindex $arguments [expr {$from + 1}]] {
      if {[sta::is_object $object] && [sta::object_type $object] eq "Port"} {
        foreach path [find_timing_paths -from $object -unconstrained -group_path_count 1000 -endpoint_path_count 1] {
          lappend asynchronous_endpoints [get_full_name [$path pin]]
        }
      }
    }
  }
}
foreach check {no_input_delay no_output_delay unconstrained_endpoints no_clock loops generated_clocks} {
  set flags [lmap name {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks} {
    expr {$name eq $check}
  }]
  if {!$judge_registers && $check in {unconstrained_endpoints no_clock}} {
    puts "check: $check not judged in shift mode"
    continue
  }
  foreach error [sta::check_timing_cmd {*}$flags] {
    set objects [lrange $error 1 end]
    if {$check eq "no_input_delay"} {
      set objects [lmap name $objects {expr {$name in $allowed_inputs ? [continue] : $name}}]
    }
    if {$check eq "unconstrained_endpoints"} {
      set objects [lmap name $objects {expr {$name in $asynchronous_endpoints ? [continue] : $name}}]
    }
    if {$check in {no_output_delay unconstrained_endpoints}} {
      set objects [lmap name $objects {expr {$name in $forwarded_clocks ? [continue] : $name}}]
    }
    if {[llength $objects] > 0} {
      fail "[lindex $error 0]: [lrange $objects 0 9][expr {[llength $objects] > 10 ? " ..." : ""}]"
    }
  }
}
puts "check: timing checks done"

# Check the macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "check: [llength $macros] macros checked"

# Check that every supply pin is connected
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are unconnected"
}

# Check the grid of each supply
# The platform gives M8 no resistance, which stops the grid analysis, so the extraction rules' value is set.
# Cells are not on their rows before legalization, so only the grid itself and its pins are traced here.
set_layer_rc -layer M8 -resistance 8.4e-3
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "grid of $net: $message"
  }
}
puts "check: supplies checked"

if {$failures > 0} {
  puts "check: $failures failures in mode $mode"
  exit 1
}
puts "check: mode $mode passed"
