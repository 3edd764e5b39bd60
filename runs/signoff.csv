name,figure,value
nbic_tile,bench_samples_per_cycle,16
nbic_tile,cell_area_um2,7452.46
nbic_tile,core_area_um2,10974.7
nbic_tile,die_area_um2,11431.9
nbic_tile,excepted_endpoints,0
nbic_tile,exceptions,6
nbic_tile,hold_slack_ns,0.00595
nbic_tile,period_ns,0.741
nbic_tile,power_mw,21.3609
nbic_tile,setup_slack_ns,0.002237
nbic_tile,synth_cells,48398
nbic_tile,timed_endpoints,35061
nbic_tile,wire_length_um,199542
nbic_top,bench_samples_per_cycle,16
nbic_top,cell_area_um2,9411.45
nbic_top,core_area_um2,161808
nbic_top,die_area_um2,164229
nbic_top,excepted_endpoints,2442
nbic_top,exceptions,26
nbic_top,hold_slack_ns,0.010381
nbic_top,max_delays_ns,0.741
nbic_top,multicycles,7
nbic_top,period_ns,0.741
nbic_top,power_mw,251.143
nbic_top,setup_slack_ns,0.035977
nbic_top,synth_cells,45115
nbic_top,timed_endpoints,139441
nbic_top,wire_length_um,664951
