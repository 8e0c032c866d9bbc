name,figure,value
djd_decoder,bench_diagonal_cycles,4
djd_decoder,bench_segmented_not_whole,0
djd_decoder,bench_sequence_reads,16
djd_decoder,cell_area_um2,6656.82
djd_decoder,core_area_um2,190811
djd_decoder,die_area_um2,194828
djd_decoder,excepted_endpoints,2818
djd_decoder,exceptions,14
djd_decoder,hold_slack_ns,0.009385
djd_decoder,max_delays_ns,0.7407
djd_decoder,multicycles,25
djd_decoder,period_ns,0.7407
djd_decoder,power_mw,424.258
djd_decoder,setup_slack_ns,0.03238
djd_decoder,synth_cells,26991
djd_decoder,timed_endpoints,39177
djd_decoder,wire_length_um,616301
djd_tile,bench_diagonal_cycles,4
djd_tile,bench_segmented_not_whole,0
djd_tile,bench_sequence_reads,16
djd_tile,cell_area_um2,5150.57
djd_tile,core_area_um2,7609.13
djd_tile,die_area_um2,7800.88
djd_tile,excepted_endpoints,0
djd_tile,exceptions,4
djd_tile,hold_slack_ns,0.005118
djd_tile,period_ns,0.7407
djd_tile,power_mw,20.1319
djd_tile,setup_slack_ns,0.031805
djd_tile,synth_cells,25404
djd_tile,timed_endpoints,31878
djd_tile,wire_length_um,206912
