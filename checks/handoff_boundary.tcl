# Block boundary timed flat or through the hand-off timing view

set role $::env(BOUNDARY_ROLE)
set corner $::env(BOUNDARY_CORNER)
set handoff $::env(BOUNDARY_HANDOFF)
puts "boundary: $role at the $corner corner"

# Read the flat block with its parasitics, or the chip's view of it
suppress_msg 1212
if {$role eq "flat"} {
  source $::env(BOUNDARY_LIBRARIES)
  foreach library [handoff_libraries $corner] {
    read_liberty $library
  }
  read_verilog $handoff/dpd.v
  link_design dpd
  read_spef $handoff/dpd_$corner.spef
} else {
  read_liberty $::env(BOUNDARY_VIEW)
  read_verilog $::env(BOUNDARY_TOP)
  link_design dpd_top
}

# Create the clocks of the hand-off constraints on the ports
set handle [open $handoff/dpd_func_$corner.sdc]
set clocks {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports (\S+)\]$} $line -> name period port]} {
    create_clock -name $name -period $period [get_ports $port]
    lappend clocks $name
  }
}
close $handle
if {[lsort $clocks] ne {clk_cfg clk_core clk_obs clk_tx}} {
  error "clocks $clocks in dpd_func_$corner.sdc, expected clk_core, clk_cfg, clk_tx and clk_obs"
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]

# Give every port a delay of zero against its clock at the pin
# The DAC lanes and the observation lane are timed on both edges. The same budget on both sides of the
# comparison leaves each slack to differ only by the arcs.
set port_clocks {
  clk_core rise {cfr_valid cfr_data[*] cfr_antenna[*] cfr_ready rst_core_n scan_in[0] scan_in[1] scan_in[2]
                 scan_in[3] scan_in[4] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
  clk_cfg rise {axi_* irq rst_cfg_n scan_in[5] scan_out[5]}
  clk_tx both {dac0_* dac1_* dac2_* dac3_*}
  clk_tx rise {rst_tx_n scan_in[6] scan_out[6]}
  clk_obs both {obs_data[*]}
  clk_obs rise {rst_obs_n scan_in[7] scan_out[7]}
}
set timed {}
foreach {clock edges patterns} $port_clocks {
  set ports [get_ports $patterns]
  set inputs [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
  set outputs [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
  foreach {command group} [list set_input_delay $inputs set_output_delay $outputs] {
    if {![llength $group]} {
      continue
    }
    $command 0 -clock $clock -add_delay $group
    if {$edges eq "both"} {
      $command 0 -clock $clock -clock_fall -add_delay $group
    }
  }
  lappend timed {*}$ports
}

# Every port is a clock, a test control or one of the ports above
set names [lmap port $timed { get_full_name $port }]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $names && $name ni {clk_core clk_cfg clk_tx clk_obs scan_clk test_mode scan_en}} {
    error "port $name has no clock in this check"
  }
}

# No hold check on the asynchronous resets
# The hand-off constraints give rst_core_n and rst_cfg_n only a bound on their wires, so the view has no
# hold arc for them.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# Report the worst setup and hold slack through each port
proc report_ports {label ports} {
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $ports] {
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set line [list boundary: $label [get_full_name $port]]
    foreach side {max min} {
      set worst ""
      foreach path [find_timing_paths $direction $port -path_delay $side -group_path_count 10 \
                      -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend line [expr {$worst eq "" ? "none" : [format %.2f $worst]}]
    }
    puts [join $line]
  }
}
report_ports port $timed

# Report the clock arrival at each clock's rising-edge registers in the flat block
if {$role eq "flat"} {
  foreach clock $clocks {
    set early ""
    set late ""
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      set pin_early [get_property $pin arrival_min_rise]
      set pin_late [get_property $pin arrival_max_rise]
      if {$early eq "" || $pin_early < $early} {
        set early $pin_early
      }
      if {$late eq "" || $pin_late > $late} {
        set late $pin_late
      }
    }
    puts [format "boundary: clock %s %.2f %.2f" $clock $early $late]
  }
}

# Report the flat block again with sign-off's derates
# The view holds the block's delays without on-chip variation, so this shows what the chip must add.
if {$role eq "flat"} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64}]
  report_ports derated $timed
}
puts "boundary: done"
