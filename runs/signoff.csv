name,figure,value
chase_dec,bench_codewords_per_cycle,4
chase_dec,bench_latency_cycles,20
chase_dec,cell_area_um2,3368.13
chase_dec,core_area_um2,8565.75
chase_dec,die_area_um2,9044.56
chase_dec,excepted_endpoints,0
chase_dec,exceptions,2
chase_dec,hold_slack_ns,0.00845
chase_dec,period_ns,1
chase_dec,power_mw,43.3661
chase_dec,setup_slack_ns,0.032
chase_dec,synth_cells,21880
chase_dec,timed_endpoints,14880
chase_dec,wire_length_um,164424
chase_dec_1100,bench_codewords_per_cycle,4
chase_dec_1100,bench_latency_cycles,20
chase_dec_1100,cell_area_um2,3425.78
chase_dec_1100,core_area_um2,8565.75
chase_dec_1100,die_area_um2,9044.56
chase_dec_1100,excepted_endpoints,0
chase_dec_1100,exceptions,2
chase_dec_1100,hold_slack_ns,0.008392
chase_dec_1100,period_ns,0.909
chase_dec_1100,power_mw,47.5052
chase_dec_1100,setup_slack_ns,0.05156
chase_dec_1100,synth_cells,21964
chase_dec_1100,timed_endpoints,14880
chase_dec_1100,wire_length_um,168689
chase_dec_eco,bench_codewords_per_cycle,4
chase_dec_eco,bench_latency_cycles,20
chase_dec_eco,cell_area_um2,3424.99
chase_dec_eco,core_area_um2,8565.75
chase_dec_eco,die_area_um2,9044.56
chase_dec_eco,excepted_endpoints,0
chase_dec_eco,exceptions,2
chase_dec_eco,hold_slack_ns,0.007945
chase_dec_eco,period_ns,1
chase_dec_eco,power_mw,43.8669
chase_dec_eco,setup_slack_ns,0.020626
chase_dec_eco,synth_cells,23955
chase_dec_eco,timed_endpoints,14880
chase_dec_eco,wire_length_um,165556
sdfec,bench_codewords_per_cycle,4
sdfec,bench_latency_cycles,20
sdfec,cell_area_um2,4566.62
sdfec,core_area_um2,107675
sdfec,die_area_um2,109118
sdfec,die_aspect,1.4
sdfec,excepted_endpoints,382
sdfec,exceptions,12
sdfec,hold_slack_ns,0.006631
sdfec,max_delays_ns,1
sdfec,period_ns,1
sdfec,power_mw,377.94
sdfec,setup_slack_ns,0.129916
sdfec,synth_cells,13372
sdfec,timed_endpoints,29691
sdfec,wire_length_um,531516
sdfec_1100,bench_codewords_per_cycle,4
sdfec_1100,bench_latency_cycles,20
sdfec_1100,cell_area_um2,4576.98
sdfec_1100,core_area_um2,107675
sdfec_1100,die_area_um2,109118
sdfec_1100,die_aspect,1.4
sdfec_1100,excepted_endpoints,382
sdfec_1100,exceptions,12
sdfec_1100,hold_slack_ns,0.007462
sdfec_1100,max_delays_ns,0.909
sdfec_1100,period_ns,0.909
sdfec_1100,power_mw,415.206
sdfec_1100,setup_slack_ns,0.09634
sdfec_1100,synth_cells,13369
sdfec_1100,timed_endpoints,29691
sdfec_1100,wire_length_um,531317
sdfec_eco,bench_codewords_per_cycle,4
sdfec_eco,bench_latency_cycles,20
sdfec_eco,cell_area_um2,4567.24
sdfec_eco,core_area_um2,107675
sdfec_eco,die_area_um2,109118
sdfec_eco,die_aspect,1.4
sdfec_eco,excepted_endpoints,382
sdfec_eco,exceptions,12
sdfec_eco,hold_slack_ns,0.007063
sdfec_eco,max_delays_ns,1
sdfec_eco,period_ns,1
sdfec_eco,power_mw,382.768
sdfec_eco,setup_slack_ns,0.108626
sdfec_eco,synth_cells,33567
sdfec_eco,timed_endpoints,29691
sdfec_eco,wire_length_um,531527
