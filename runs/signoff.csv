name,figure,value
dptx,bench_coded_gbps,77.576
dptx,bench_cycles,5814
dptx,bench_max_latency_cycles,12
dptx,cell_area_um2,4948.15
dptx,core_area_um2,14648.1
dptx,die_area_um2,15734
dptx,excepted_endpoints,1172
dptx,exceptions,14
dptx,hold_slack_ns,0.003266
dptx,max_delays_ns,1
dptx,period_ns,1
dptx,power_mw,58.5867
dptx,setup_slack_ns,0.056617
dptx,synth_cells,25633
dptx,timed_endpoints,26478
dptx,wire_length_um,225941
dptx_south,bench_coded_gbps,77.576
dptx_south,bench_cycles,5814
dptx_south,bench_max_latency_cycles,12
dptx_south,cell_area_um2,4944.88
dptx_south,core_area_um2,14648.1
dptx_south,die_area_um2,15734
dptx_south,excepted_endpoints,1172
dptx_south,exceptions,14
dptx_south,hold_slack_ns,0.003749
dptx_south,max_delays_ns,1
dptx_south,period_ns,1
dptx_south,power_mw,58.9127
dptx_south,setup_slack_ns,0.05117
dptx_south,synth_cells,25633
dptx_south,timed_endpoints,26490
dptx_south,wire_length_um,222062
