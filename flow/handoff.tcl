# Hand-off views of one corner

# Load the routed block with one corner
# With several corners loaded, the fast view would get the slow clock-to-output and hide hold misses at
# the top, so each corner is written in a session of its own.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
set out $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

# Extract the parasitics and write the abstract
# The flow's final constraints are read only to load the block, which the extraction does not time.
if {$step eq "parasitics"} {
  load_design 6_final.odb 6_final.sdc
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/dpd_$corner.spef
  puts "handoff: wrote dpd_$corner.spef"

  # Cover the whole outline on every layer that the block uses
  # The abstract's blockages end at the block's last shape, which on the east edge is the core's, 1.08 um
  # inside the die. Blockages over the die on M1 to M7 keep the chip's router out of that strip.
  if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $out/dpd.lef
    puts "handoff: wrote dpd.lef"
  }
}

# Write the timing view
# The constraints are the hand-off's functional ones without the lane clocks and drivers. The port budgets
# are the block's, so the view starts every clock at zero source latency.
if {$step eq "model"} {
  load_design 6_final.odb $::env(HANDOFF_MODEL_SDC)
  read_spef $out/dpd_$corner.spef
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -scene $corner $out/dpd_$corner.lib
  puts "handoff: wrote dpd_$corner.lib"
}
