name,figure,value
wdec,bench_latency_cycles,24
wdec,bench_weights_per_cycle,32
wdec,cell_area_um2,2238.6
wdec,core_area_um2,116684
wdec,die_area_um2,120251
wdec,excepted_endpoints,302
wdec,exceptions,19
wdec,hold_slack_ns,0.014939
wdec,max_delays_ns,10.909
wdec,period_ns,0.909
wdec,power_mw,223.727
wdec,setup_slack_ns,0.04446
wdec,synth_cells,7197
wdec,timed_endpoints,16811
wdec,wire_length_um,239990
wdec_scale,bench_latency_cycles,24
wdec_scale,bench_weights_per_cycle,32
wdec_scale,cell_area_um2,4314.35
wdec_scale,core_area_um2,7661.85
wdec_scale,die_area_um2,8245.51
wdec_scale,excepted_endpoints,0
wdec_scale,exceptions,2
wdec_scale,hold_slack_ns,0.011882
wdec_scale,period_ns,0.909
wdec_scale,power_mw,11.7128
wdec_scale,setup_slack_ns,0.026199
wdec_scale,synth_cells,22122
wdec_scale,timed_endpoints,27258
wdec_scale,wire_length_um,127536
wdec_stage,bench_latency_cycles,24
wdec_stage,bench_weights_per_cycle,32
wdec_stage,cell_area_um2,3215.36
wdec_stage,core_area_um2,17234.3
wdec_stage,die_area_um2,18045.8
wdec_stage,excepted_endpoints,0
wdec_stage,exceptions,2
wdec_stage,hold_slack_ns,0.012179
wdec_stage,period_ns,0.909
wdec_stage,power_mw,51.3102
wdec_stage,setup_slack_ns,0.035546
wdec_stage,synth_cells,23433
wdec_stage,timed_endpoints,11974
wdec_stage,wire_length_um,208222
