name,figure,value
louver_bank,bench_bank_updates_per_cycle,0.736
louver_bank,cell_area_um2,1052.75
louver_bank,core_area_um2,10238.7
louver_bank,die_area_um2,10238.7
louver_bank,excepted_endpoints,4
louver_bank,exceptions,4
louver_bank,hold_slack_ns,0.009045
louver_bank,max_delays_ns,1.07967
louver_bank,period_ns,0.8333
louver_bank,power_mw,97.9226
louver_bank,setup_slack_ns,0.036658
louver_bank,synth_cells,5744
louver_bank,timed_endpoints,7682
louver_bank,wire_length_um,74379.9
louver_src,bench_bank_updates_per_cycle,0.736
louver_src,cell_area_um2,9023.65
louver_src,core_area_um2,68339.5
louver_src,die_area_um2,201193
louver_src,excepted_endpoints,616
louver_src,exceptions,11
louver_src,hold_slack_ns,0.011811
louver_src,max_delays_ns,12.5
louver_src,period_ns,0.8333
louver_src,power_mw,822.082
louver_src,setup_slack_ns,0.051015
louver_src,synth_cells,42072
louver_src,timed_endpoints,59638
louver_src,wire_length_um,545006
