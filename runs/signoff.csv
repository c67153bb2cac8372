name,figure,value
atc_slice,bench_cycles,6566
atc_slice,bench_hit_latency_cycles,12
atc_slice,bench_hit_translations_per_cycle,1.9977
atc_slice,bench_load_end_ns,5602.2
atc_slice,bench_load_start_ns,1966.2
atc_slice,cell_area_um2,4699.7
atc_slice,core_area_um2,20162.4
atc_slice,die_area_um2,20792.9
atc_slice,excepted_endpoints,0
atc_slice,exceptions,2
atc_slice,hold_slack_ns,0.004078
atc_slice,period_ns,0.909
atc_slice,power_mw,22.4277
atc_slice,setup_slack_ns,0.000821
atc_slice,synth_cells,22495
atc_slice,timed_endpoints,25796
atc_slice,wire_length_um,260381
atc_top,bench_cycles,6566
atc_top,bench_hit_latency_cycles,12
atc_top,bench_hit_translations_per_cycle,1.9977
atc_top,bench_load_end_ns,5602.2
atc_top,bench_load_start_ns,1966.2
atc_top,cell_area_um2,5632.68
atc_top,core_area_um2,122451
atc_top,die_area_um2,123968
atc_top,excepted_endpoints,580
atc_top,exceptions,7
atc_top,hold_slack_ns,0.000855
atc_top,max_delays_ns,10.909
atc_top,period_ns,0.909
atc_top,power_mw,135.208
atc_top,setup_slack_ns,-0.008605
atc_top,synth_cells,24303
atc_top,timed_endpoints,34053
atc_top,wire_length_um,707785
