name,figure,value
chest_tile,bench_four_layer_cycles,6245
chest_tile,bench_occasion_cycles,79755
chest_tile,bench_virus_cycles,37377
chest_tile,bench_virus_end_ns,38273
chest_tile,bench_virus_start_ns,896
chest_tile,cell_area_um2,5860.12
chest_tile,core_area_um2,9930.73
chest_tile,die_area_um2,10368.6
chest_tile,excepted_endpoints,0
chest_tile,exceptions,2
chest_tile,hold_slack_ns,0.00616
chest_tile,period_ns,1
chest_tile,power_mw,19.8445
chest_tile,setup_slack_ns,0.003483
chest_tile,synth_cells,42380
chest_tile,timed_endpoints,22494
chest_tile,wire_length_um,191634
chest_top,bench_four_layer_cycles,6245
chest_top,bench_occasion_cycles,79755
chest_top,bench_virus_cycles,37377
chest_top,bench_virus_end_ns,38273
chest_top,bench_virus_start_ns,896
chest_top,cell_area_um2,5683.08
chest_top,core_area_um2,116498
chest_top,die_area_um2,116498
chest_top,excepted_endpoints,2364
chest_top,exceptions,16
chest_top,hold_slack_ns,0.00646
chest_top,max_delays_ns,1
chest_top,period_ns,1
chest_top,power_mw,256.053
chest_top,setup_slack_ns,0.013651
chest_top,synth_cells,26342
chest_top,timed_endpoints,38384
chest_top,wire_length_um,456080
