name,figure,value
louver_bank,bench_bank_updates_per_cycle,0.736
louver_bank,cell_area_um2,1055.18
louver_bank,core_area_um2,9340.53
louver_bank,die_area_um2,9340.53
louver_bank,excepted_endpoints,4
louver_bank,exceptions,4
louver_bank,hold_slack_ns,0.006124
louver_bank,max_delays_ns,1.07535
louver_bank,period_ns,0.8333
louver_bank,power_mw,39.4416
louver_bank,setup_slack_ns,0.030146
louver_bank,synth_cells,5656
louver_bank,timed_endpoints,7722
louver_bank,wire_length_um,89427
louver_src,bench_bank_updates_per_cycle,0.736
louver_src,cell_area_um2,9030.52
louver_src,core_area_um2,68339.5
louver_src,die_area_um2,201193
louver_src,excepted_endpoints,612
louver_src,exceptions,11
louver_src,hold_slack_ns,0.011324
louver_src,max_delays_ns,12.5
louver_src,period_ns,0.8333
louver_src,power_mw,354.02
louver_src,setup_slack_ns,0.04671
louver_src,synth_cells,41335
louver_src,timed_endpoints,59642
louver_src,wire_length_um,535467
louver_src_eco1,bench_bank_updates_per_cycle,0.736
louver_src_eco1,cell_area_um2,9034.02
louver_src_eco1,core_area_um2,68339.5
louver_src_eco1,die_area_um2,201193
louver_src_eco1,excepted_endpoints,740
louver_src_eco1,exceptions,11
louver_src_eco1,hold_slack_ns,0.011324
louver_src_eco1,max_delays_ns,12.5
louver_src_eco1,period_ns,0.8333
louver_src_eco1,power_mw,354.02
louver_src_eco1,setup_slack_ns,0.030618
louver_src_eco1,synth_cells,41348
louver_src_eco1,timed_endpoints,59642
louver_src_eco1,wire_length_um,535692
