name,figure,value
dpd,bench_learn_saturate_pass_ns,30798
dpd,bench_learn_unity_pass_ns,29986
dpd,bench_peak_beats_per_kcycle,1000
dpd,bench_sustained_stall_cycles,0
dpd,bench_traffic_end_ns,24879
dpd,bench_traffic_start_ns,16838
dpd,cell_area_um2,8309.65
dpd,core_area_um2,22175.6
dpd,die_area_um2,22863.8
dpd,excepted_endpoints,610
dpd,exceptions,24
dpd,hold_slack_ns,0.007926
dpd,max_delays_ns,0.892857
dpd,multicycles,-1
dpd,period_ns,0.892857
dpd,power_mw,79.8514
dpd,setup_slack_ns,0.024856
dpd,synth_cells,55504
dpd,timed_endpoints,30694
dpd,wire_length_um,363575
dpd_eco1,bench_learn_saturate_pass_ns,30798
dpd_eco1,bench_learn_unity_pass_ns,29986
dpd_eco1,bench_peak_beats_per_kcycle,1000
dpd_eco1,bench_sustained_stall_cycles,0
dpd_eco1,bench_traffic_end_ns,24879
dpd_eco1,bench_traffic_start_ns,16838
dpd_eco1,cell_area_um2,8190.14
dpd_eco1,core_area_um2,22175.6
dpd_eco1,die_area_um2,22863.8
dpd_eco1,excepted_endpoints,610
dpd_eco1,exceptions,24
dpd_eco1,hold_slack_ns,0.008112
dpd_eco1,max_delays_ns,0.892857
dpd_eco1,multicycles,-1
dpd_eco1,period_ns,0.892857
dpd_eco1,power_mw,79.3361
dpd_eco1,setup_slack_ns,0.023902
dpd_eco1,synth_cells,54768
dpd_eco1,timed_endpoints,30580
dpd_eco1,wire_length_um,359701
