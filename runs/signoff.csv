name,figure,value
wdec_stage,bench_latency_cycles,24
wdec_stage,bench_weights_per_cycle,32
wdec_stage,cell_area_um2,3208.99
wdec_stage,core_area_um2,17234.3
wdec_stage,die_area_um2,18045.8
wdec_stage,excepted_endpoints,0
wdec_stage,exceptions,2
wdec_stage,hold_slack_ns,0.011915
wdec_stage,period_ns,0.909
wdec_stage,power_mw,51.3091
wdec_stage,setup_slack_ns,0.034911
wdec_stage,synth_cells,23433
wdec_stage,timed_endpoints,11974
wdec_stage,wire_length_um,208249
