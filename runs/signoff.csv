name,figure,value
fic_tile,bench_cycles,20070
fic_tile,bench_tile_control_bits_per_cycle,128
fic_tile,bench_tile_nibbles_per_cycle,32
fic_tile,bench_tile_words_per_cycle,20
fic_tile,bench_workload_end_ns,18243.6
fic_tile,bench_workload_start_ns,63.63
fic_tile,cell_area_um2,2146.29
fic_tile,core_area_um2,3721.05
fic_tile,die_area_um2,3998.7
fic_tile,excepted_endpoints,0
fic_tile,exceptions,4
fic_tile,hold_slack_ns,0.008708
fic_tile,period_ns,0.909
fic_tile,power_mw,10.9211
fic_tile,setup_slack_ns,0.02304
fic_tile,synth_cells,11711
fic_tile,timed_endpoints,13656
fic_tile,wire_length_um,136243
fic_top,bench_bus_words_per_cycle,1
fic_top,bench_edge_words_per_cycle,8
fic_top,cell_area_um2,2381.72
fic_top,core_area_um2,49588.3
fic_top,die_area_um2,49759.3
fic_top,excepted_endpoints,789
fic_top,exceptions,21
fic_top,hold_slack_ns,0.005911
fic_top,max_delays_ns,5.909
fic_top,period_ns,0.909
fic_top,power_mw,95.2035
fic_top,setup_slack_ns,0.043615
fic_top,synth_cells,8651
fic_top,timed_endpoints,45178
fic_top,wire_length_um,250444
