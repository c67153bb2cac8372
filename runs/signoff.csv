name,figure,value
atc_slice,bench_cycles,6566
atc_slice,bench_hit_latency_cycles,12
atc_slice,bench_hit_translations_per_cycle,1.9973
atc_slice,bench_load_end_ns,5602.2
atc_slice,bench_load_start_ns,1966.2
atc_slice,cell_area_um2,4708.71
atc_slice,core_area_um2,20162.4
atc_slice,die_area_um2,20792.9
atc_slice,excepted_endpoints,0
atc_slice,exceptions,2
atc_slice,hold_slack_ns,0.000338
atc_slice,period_ns,0.909
atc_slice,power_mw,22.4198
atc_slice,setup_slack_ns,0.009794
atc_slice,synth_cells,22495
atc_slice,timed_endpoints,25796
atc_slice,wire_length_um,260500
atc_top,bench_cycles,6566
atc_top,bench_hit_latency_cycles,12
atc_top,bench_hit_translations_per_cycle,1.9973
atc_top,bench_load_end_ns,5602.2
atc_top,bench_load_start_ns,1966.2
atc_top,cell_area_um2,5875.55
atc_top,core_area_um2,122451
atc_top,die_area_um2,123968
atc_top,excepted_endpoints,580
atc_top,exceptions,7
atc_top,hold_slack_ns,0.003618
atc_top,max_delays_ns,10.909
atc_top,period_ns,0.909
atc_top,power_mw,135.886
atc_top,setup_slack_ns,0.008076
atc_top,synth_cells,28848
atc_top,timed_endpoints,34089
atc_top,wire_length_um,731726
