name,figure,value
atc_slice,bench_cycles,6478
atc_slice,bench_hit_latency_cycles,12
atc_slice,bench_hit_translations_per_cycle,1.9953
atc_slice,bench_load_end_ns,5499.4
atc_slice,bench_load_start_ns,1863.5
atc_slice,cell_area_um2,4790.43
atc_slice,core_area_um2,18212.6
atc_slice,die_area_um2,18806.9
atc_slice,excepted_endpoints,0
atc_slice,exceptions,2
atc_slice,hold_slack_ns,-0.015026
atc_slice,period_ns,0.909
atc_slice,power_mw,22.2034
atc_slice,setup_slack_ns,-0.024073
atc_slice,synth_cells,22782
atc_slice,timed_endpoints,25792
atc_slice,wire_length_um,258167
