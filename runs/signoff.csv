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
