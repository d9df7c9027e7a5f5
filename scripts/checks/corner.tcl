# Timing corner for the checks

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_ODB)
set spef $::env(CHECK_SPEF)
set work $::env(CHECK_WORK)

puts "corner: $corner, database $database"
read_db $database
set block [ord::get_db_block]

# Read the corner's cell libraries
# One corner is loaded in each session, so a generated clock's latency never
# mixes the slow and the fast views.
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
}

# The SRAM views are typical only, at both corners.
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram_256x64.lib

# Read the functional constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Count placed and routed cells and nets
set cells 0
set placed 0
foreach instance [$block getInsts] {
  incr cells
  if {[$instance isPlaced]} {
    incr placed
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "corner: $placed of $cells instances placed, $routed nets routed"
if {$placed < $cells} {
  error "the database is not fully placed"
}

# Annotate parasitics
# A sign-off SPEF is used only on a routed database, when the caller found
# one newer than it. A routed database without one is extracted here with the
# platform's rules, and a placed one gets the platform's placement estimate.
if {$spef ne "" && $routed == 0} {
  puts "note: the database is not routed, so $spef is not used"
  set spef ""
}
if {$spef ne ""} {
  read_spef $spef
  set ::parasitics "extracted (sign-off SPEF $spef)"
} elseif {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $work/$corner.spef
  read_spef $work/$corner.spef
  set ::parasitics "extracted here with the platform's RCX rules"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set ::parasitics "placement estimate (ESTIMATE: the database is not routed)"
}
puts "parasitics: $::parasitics"
