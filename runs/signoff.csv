name,figure,value
coosa_brc,bench_cycles,51436
coosa_brc,bench_latency_cycles,8
coosa_brc,bench_out_samples_per_cycle,4
coosa_brc,bench_update_cycles,5581
coosa_brc,cell_area_um2,8077.55
coosa_brc,core_area_um2,16544.1
coosa_brc,die_area_um2,17697
coosa_brc,excepted_endpoints,170
coosa_brc,exceptions,8
coosa_brc,hold_slack_ns,0.011533
coosa_brc,max_delays_ns,0.889
coosa_brc,period_ns,0.889
coosa_brc,power_mw,48.3997
coosa_brc,setup_slack_ns,0.014115
coosa_brc,synth_cells,45599
coosa_brc,timed_endpoints,37602
coosa_brc,wire_length_um,275019
