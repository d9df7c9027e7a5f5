# Routed-database ECO: procedures that both sessions share

# Extract the block with the platform's rules and read the result for each corner
# A single read leaves the fast corner's hold off, so each corner reads the file.
proc eco_extract {stem} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  read_spef -corner slow $::env(RESULTS_DIR)/$stem.spef
  read_spef -corner fast $::env(RESULTS_DIR)/$stem.spef
}

# Worst slack and the count of endpoints below zero and below the margin, in the flow's constraints
proc eco_report {label} {
  foreach {kind delay margin} [list setup max $::eco_setup_margin hold min $::eco_hold_margin] {
    set worst ""
    set ends [dict create]
    foreach path_end [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000000 \
                        -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      set name [get_full_name [get_property $path_end endpoint]]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set short [dict size $ends]
    set failing 0
    dict for {name slack} $ends {
      if {$slack < 0} {
        incr failing
      }
    }
    if {$worst eq ""} {
      set worst "above the margin"
    } else {
      set worst [format "%.1f ps" $worst]
    }
    puts [format "eco %s: %s worst slack %s, %d endpoints failing, %d within the margin of %.0f ps" \
      $label $kind $worst $failing $short $margin]
    dict set ::eco_counts $label $kind $short
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# The outline and pin shapes of a master, to compare a swap against
proc eco_footprint {master} {
  set shape [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend shape [$mterm getName] [lsort $boxes]
  }
  return $shape
}
