name,figure,value
djd_decoder,bench_diagonal_cycles,4
djd_decoder,cell_area_um2,5771.57
djd_decoder,core_area_um2,187487
djd_decoder,die_area_um2,191481
djd_decoder,excepted_endpoints,2818
djd_decoder,exceptions,14
djd_decoder,hold_slack_ns,0.006877
djd_decoder,max_delays_ns,0.7407
djd_decoder,multicycles,25
djd_decoder,period_ns,0.7407
djd_decoder,power_mw,450.576
djd_decoder,setup_slack_ns,0.042782
djd_decoder,synth_cells,21986
djd_decoder,timed_endpoints,37055
djd_decoder,wire_length_um,551266
djd_tile,bench_diagonal_cycles,4
djd_tile,cell_area_um2,5193.06
djd_tile,core_area_um2,7609.13
djd_tile,die_area_um2,7800.88
djd_tile,excepted_endpoints,0
djd_tile,exceptions,4
djd_tile,hold_slack_ns,0.002506
djd_tile,period_ns,0.7407
djd_tile,power_mw,22.8646
djd_tile,setup_slack_ns,0.033626
djd_tile,synth_cells,25404
djd_tile,timed_endpoints,31878
djd_tile,wire_length_um,207552
