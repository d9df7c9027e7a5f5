# Trial synthesis of the datapath at the SS corner

yosys -import

set root $::env(DATAPATH_ROOT)
set work $::env(DATAPATH_WORK)
set taps $::env(DATAPATH_TAPS)
set lib_dir $work/lib
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the RTL with the SRAM macro as a black box
read_liberty -lib $platform/lib/NLDM/fakeram7_256x32.lib
set sources [list]
foreach unit {datapath cfr_input crossbar canceller partial_products carry_save cordic \
              cordic_prerotate cordic_stage cordic_round cordic_gain table_stage table_pair \
              sram_256x32 gain_stage output_stage} {
  lappend sources $root/rtl/dpd_$unit.sv
}
read_slang --keep-hierarchy --top dpd_datapath -G XTALK_TAPS=$taps {*}$sources
hierarchy -check -top dpd_datapath

# Keep the CORDIC stages apart, so that they alone can be mapped with SLVT
setattr -mod -set keep_hierarchy 1 dpd_cordic_stage*

# Map arithmetic with Kogge-Stone carry chains
# extract_fa is left out on purpose, because it rebuilds these adders as
# ripple chains of FAx1 cells.
synth -flatten -top dpd_datapath -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Map flip-flops on LVT
set dont_use [list -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*]
dfflibmap -liberty $lib_dir/SEQ_LVT_SS.lib {*}$dont_use
opt
setundef -zero

# Map logic on LVT, and on LVT or SLVT in the two-rotation CORDIC stages
set lvt_args [list]
set liberty_args [list]
foreach threshold {LVT SLVT} {
  foreach name [list AO_${threshold}_SS INVBUF_${threshold}_SS OA_${threshold}_SS SIMPLE_${threshold}_SS SEQ_${threshold}_SS] {
    lappend liberty_args -liberty $lib_dir/$name.lib
    if {$threshold == "LVT"} {
      lappend lvt_args -liberty $lib_dir/$name.lib
    }
  }
}
set constraint [open $work/abc.constr w]
puts $constraint "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraint "set_load 3.898"
close $constraint
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lvt_args {*}$dont_use -constr $work/abc.constr dpd_datapath
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use -constr $work/abc.constr dpd_cordic_stage*

# Clean up and write a flat netlist
setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
tee -o $work/cells.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $work/netlist.v
