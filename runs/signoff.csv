name,figure,value
nbic_tile,bench_samples_per_cycle,16
nbic_tile,cell_area_um2,7546.32
nbic_tile,core_area_um2,10974.7
nbic_tile,die_area_um2,11431.9
nbic_tile,excepted_endpoints,0
nbic_tile,exceptions,6
nbic_tile,hold_slack_ns,0.00693
nbic_tile,period_ns,0.741
nbic_tile,power_mw,25.1783
nbic_tile,setup_slack_ns,0.003706
nbic_tile,synth_cells,47788
nbic_tile,timed_endpoints,34917
nbic_tile,wire_length_um,186635
nbic_top,bench_samples_per_cycle,16
nbic_top,cell_area_um2,9170.6
nbic_top,core_area_um2,161808
nbic_top,die_area_um2,164229
nbic_top,excepted_endpoints,2442
nbic_top,exceptions,26
nbic_top,hold_slack_ns,0.009934
nbic_top,max_delays_ns,0.741
nbic_top,multicycles,7
nbic_top,period_ns,0.741
nbic_top,power_mw,307.951
nbic_top,setup_slack_ns,0
nbic_top,synth_cells,44272
nbic_top,timed_endpoints,139091
nbic_top,wire_length_um,649732
