name,figure,value
coosa_brc,bench_cycles,51436
coosa_brc,bench_latency_cycles,8
coosa_brc,bench_out_samples_per_cycle,4
coosa_brc,bench_update_cycles,5581
coosa_brc,cell_area_um2,8078.87
coosa_brc,core_area_um2,16544.1
coosa_brc,die_area_um2,17697
coosa_brc,excepted_endpoints,170
coosa_brc,exceptions,7
coosa_brc,hold_slack_ns,0.007112
coosa_brc,max_delays_ns,0.889
coosa_brc,period_ns,0.889
coosa_brc,power_mw,48.4396
coosa_brc,setup_slack_ns,0.014364
coosa_brc,synth_cells,45598
coosa_brc,timed_endpoints,46624
coosa_brc,wire_length_um,266917
coosa_brc_compact,bench_cycles,51436
coosa_brc_compact,bench_latency_cycles,8
coosa_brc_compact,bench_out_samples_per_cycle,4
coosa_brc_compact,bench_update_cycles,5581
coosa_brc_compact,cell_area_um2,7860.19
coosa_brc_compact,core_area_um2,14530.2
coosa_brc_compact,die_area_um2,15613.3
coosa_brc_compact,excepted_endpoints,170
coosa_brc_compact,exceptions,7
coosa_brc_compact,hold_slack_ns,0.007425
coosa_brc_compact,max_delays_ns,0.889
coosa_brc_compact,period_ns,0.889
coosa_brc_compact,power_mw,48.025
coosa_brc_compact,setup_slack_ns,0.014978
coosa_brc_compact,synth_cells,44282
coosa_brc_compact,timed_endpoints,46624
coosa_brc_compact,wire_length_um,256347
coosa_brc_g1250,bench_cycles,53473
coosa_brc_g1250,bench_latency_cycles,8
coosa_brc_g1250,bench_out_samples_per_cycle,4
coosa_brc_g1250,bench_update_cycles,5572
coosa_brc_g1250,cell_area_um2,7955.5
coosa_brc_g1250,core_area_um2,16544.1
coosa_brc_g1250,die_area_um2,17697
coosa_brc_g1250,excepted_endpoints,170
coosa_brc_g1250,exceptions,7
coosa_brc_g1250,hold_slack_ns,0.010291
coosa_brc_g1250,max_delays_ns,0.8
coosa_brc_g1250,period_ns,0.8
coosa_brc_g1250,power_mw,52.5376
coosa_brc_g1250,setup_slack_ns,0.014693
coosa_brc_g1250,synth_cells,45168
coosa_brc_g1250,timed_endpoints,46624
coosa_brc_g1250,wire_length_um,266001
