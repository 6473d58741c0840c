name,figure,value
dptx,bench_coded_gbps,77.576
dptx,bench_cycles,5814
dptx,bench_max_latency_cycles,12
dptx,cell_area_um2,5012.56
dptx,core_area_um2,14648.1
dptx,die_area_um2,15734
dptx,excepted_endpoints,1172
dptx,exceptions,14
dptx,hold_slack_ns,0.003147
dptx,max_delays_ns,1
dptx,period_ns,1
dptx,power_mw,89.9656
dptx,setup_slack_ns,0.0591
dptx,synth_cells,26132
dptx,timed_endpoints,26470
dptx,wire_length_um,229716
