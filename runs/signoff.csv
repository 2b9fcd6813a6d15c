name,figure,value
chase_dec,bench_codewords_per_cycle,4
chase_dec,bench_latency_cycles,20
chase_dec,cell_area_um2,3442.4
chase_dec,core_area_um2,8565.75
chase_dec,die_area_um2,9044.56
chase_dec,excepted_endpoints,0
chase_dec,exceptions,2
chase_dec,hold_slack_ns,0.003793
chase_dec,period_ns,1
chase_dec,power_mw,43.7572
chase_dec,setup_slack_ns,0.069711
chase_dec,synth_cells,21880
chase_dec,timed_endpoints,14616
chase_dec,wire_length_um,171275
sdfec,bench_codewords_per_cycle,4
sdfec,bench_latency_cycles,20
sdfec,cell_area_um2,4966.76
sdfec,core_area_um2,107675
sdfec,die_area_um2,109118
sdfec,excepted_endpoints,382
sdfec,exceptions,12
sdfec,hold_slack_ns,0.004209
sdfec,max_delays_ns,1
sdfec,period_ns,1
sdfec,setup_slack_ns,0.079176
sdfec,synth_cells,13372
sdfec,timed_endpoints,29691
sdfec,wire_length_um,553759
