name,figure,value
nbic_tile,bench_samples_per_cycle,16
nbic_tile,cell_area_um2,7534.29
nbic_tile,core_area_um2,10974.7
nbic_tile,die_area_um2,11431.9
nbic_tile,excepted_endpoints,0
nbic_tile,exceptions,5
nbic_tile,hold_slack_ns,0.005153
nbic_tile,period_ns,0.741
nbic_tile,power_mw,21.6465
nbic_tile,setup_slack_ns,0.002085
nbic_tile,synth_cells,48398
nbic_tile,timed_endpoints,41046
nbic_tile,wire_length_um,200792
nbic_top,bench_samples_per_cycle,16
nbic_top,cell_area_um2,9667.81
nbic_top,core_area_um2,161808
nbic_top,die_area_um2,164229
nbic_top,excepted_endpoints,2454
nbic_top,exceptions,25
nbic_top,hold_slack_ns,0.009071
nbic_top,max_delays_ns,0.741
nbic_top,multicycles,7
nbic_top,period_ns,0.741
nbic_top,power_mw,253.805
nbic_top,setup_slack_ns,0
nbic_top,synth_cells,45439
nbic_top,timed_endpoints,153237
nbic_top,wire_length_um,677023
