# Routed-database ECO: net names

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Rename nets that share a cell's name
# Such a pair is legal in the database but not in the Verilog netlist, which Yosys then refuses. The
# buffers of the tree hook named their nets after themselves up to run r07.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "eco: renamed $renamed nets that shared a cell's name"

# Write the final views again
if {$renamed > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
}
