name,figure,value
wdec,bench_latency_cycles,24
wdec,bench_weights_per_cycle,32
wdec,cell_area_um2,1803.84
wdec,core_area_um2,106806
wdec,die_area_um2,110320
wdec,die_aspect,2.53261
wdec,excepted_endpoints,302
wdec,exceptions,19
wdec,hold_slack_ns,0.007519
wdec,max_delays_ns,10.909
wdec,period_ns,0.909
wdec,power_mw,238.832
wdec,setup_slack_ns,0.09244
wdec,synth_cells,7197
wdec,timed_endpoints,16811
wdec,wire_length_um,247822
wdec_1200,bench_latency_cycles,24
wdec_1200,bench_weights_per_cycle,32
wdec_1200,cell_area_um2,1911.88
wdec_1200,core_area_um2,106806
wdec_1200,die_area_um2,110320
wdec_1200,die_aspect,2.53261
wdec_1200,excepted_endpoints,302
wdec_1200,exceptions,19
wdec_1200,hold_slack_ns,0.004772
wdec_1200,max_delays_ns,10.833
wdec_1200,period_ns,0.833
wdec_1200,power_mw,262.023
wdec_1200,setup_slack_ns,0.01783
wdec_1200,synth_cells,7277
wdec_1200,timed_endpoints,16811
wdec_1200,wire_length_um,247705
wdec_fold,bench_latency_cycles,25
wdec_fold,bench_weights_per_cycle,32
wdec_fold,cell_area_um2,2046.55
wdec_fold,core_area_um2,110844
wdec_fold,die_area_um2,114369
wdec_fold,die_aspect,0.860823
wdec_fold,excepted_endpoints,302
wdec_fold,exceptions,19
wdec_fold,hold_slack_ns,0.006945
wdec_fold,max_delays_ns,10.909
wdec_fold,period_ns,0.909
wdec_fold,power_mw,240.713
wdec_fold,setup_slack_ns,0.020859
wdec_fold,synth_cells,8427
wdec_fold,timed_endpoints,19229
wdec_fold,wire_length_um,309436
wdec_fold_a1,bench_latency_cycles,25
wdec_fold_a1,bench_weights_per_cycle,32
wdec_fold_a1,cell_area_um2,2046.55
wdec_fold_a1,changed_cells,0
wdec_fold_a1,core_area_um2,110844
wdec_fold_a1,die_area_um2,114369
wdec_fold_a1,die_aspect,0.860823
wdec_fold_a1,excepted_endpoints,302
wdec_fold_a1,exceptions,19
wdec_fold_a1,hold_slack_ns,0.007058
wdec_fold_a1,max_delays_ns,10.909
wdec_fold_a1,period_ns,0.909
wdec_fold_a1,power_mw,240.716
wdec_fold_a1,setup_slack_ns,0.021649
wdec_fold_a1,synth_cells,8428
wdec_fold_a1,timed_endpoints,19229
wdec_fold_a1,wire_length_um,310249
wdec_revb,bench_latency_cycles,24
wdec_revb,bench_weights_per_cycle,32
wdec_revb,cell_area_um2,1805.78
wdec_revb,core_area_um2,106806
wdec_revb,die_area_um2,110320
wdec_revb,die_aspect,2.53261
wdec_revb,eco_changed_cells,34
wdec_revb,excepted_endpoints,302
wdec_revb,exceptions,19
wdec_revb,hold_slack_ns,0.003929
wdec_revb,max_delays_ns,10.909
wdec_revb,period_ns,0.909
wdec_revb,power_mw,238.829
wdec_revb,setup_slack_ns,0.026741
wdec_revb,synth_cells,7197
wdec_revb,timed_endpoints,16811
wdec_revb,wire_length_um,249929
wdec_revc,bench_latency_cycles,24
wdec_revc,bench_weights_per_cycle,32
wdec_revc,cell_area_um2,1810.19
wdec_revc,core_area_um2,106806
wdec_revc,die_area_um2,110320
wdec_revc,die_aspect,2.53261
wdec_revc,eco_changed_cells,141
wdec_revc,excepted_endpoints,302
wdec_revc,exceptions,19
wdec_revc,hold_slack_ns,0.004019
wdec_revc,max_delays_ns,10.909
wdec_revc,period_ns,0.909
wdec_revc,power_mw,238.843
wdec_revc,setup_slack_ns,0.027139
wdec_revc,synth_cells,7232
wdec_revc,timed_endpoints,16811
wdec_revc,wire_length_um,250589
wdec_scale,bench_latency_cycles,24
wdec_scale,bench_weights_per_cycle,32
wdec_scale,cell_area_um2,4217.6
wdec_scale,core_area_um2,7466.13
wdec_scale,die_area_um2,8022.5
wdec_scale,excepted_endpoints,0
wdec_scale,exceptions,2
wdec_scale,hold_slack_ns,0.009152
wdec_scale,period_ns,0.909
wdec_scale,power_mw,11.6817
wdec_scale,setup_slack_ns,0.032253
wdec_scale,synth_cells,22296
wdec_scale,timed_endpoints,27258
wdec_scale,wire_length_um,127635
wdec_scale_1200,bench_latency_cycles,24
wdec_scale_1200,bench_weights_per_cycle,32
wdec_scale_1200,cell_area_um2,4242.09
wdec_scale_1200,core_area_um2,7500.65
wdec_scale_1200,die_area_um2,8057.96
wdec_scale_1200,excepted_endpoints,0
wdec_scale_1200,exceptions,2
wdec_scale_1200,hold_slack_ns,0.008876
wdec_scale_1200,period_ns,0.833
wdec_scale_1200,power_mw,12.6736
wdec_scale_1200,setup_slack_ns,0.013734
wdec_scale_1200,synth_cells,22290
wdec_scale_1200,timed_endpoints,27258
wdec_scale_1200,wire_length_um,126353
wdec_stage,bench_latency_cycles,24
wdec_stage,bench_weights_per_cycle,32
wdec_stage,cell_area_um2,3116.18
wdec_stage,core_area_um2,16632.6
wdec_stage,die_area_um2,17436.7
wdec_stage,excepted_endpoints,0
wdec_stage,exceptions,2
wdec_stage,hold_slack_ns,0.009842
wdec_stage,period_ns,0.909
wdec_stage,power_mw,55.1841
wdec_stage,setup_slack_ns,0.057474
wdec_stage,synth_cells,23433
wdec_stage,timed_endpoints,11974
wdec_stage,wire_length_um,216341
wdec_stage_1200,bench_latency_cycles,24
wdec_stage_1200,bench_weights_per_cycle,32
wdec_stage_1200,cell_area_um2,3178.16
wdec_stage_1200,core_area_um2,16727.6
wdec_stage_1200,die_area_um2,17534.3
wdec_stage_1200,excepted_endpoints,0
wdec_stage_1200,exceptions,2
wdec_stage_1200,hold_slack_ns,0.008833
wdec_stage_1200,period_ns,0.833
wdec_stage_1200,power_mw,60.5304
wdec_stage_1200,setup_slack_ns,0.051089
wdec_stage_1200,synth_cells,23969
wdec_stage_1200,timed_endpoints,11974
wdec_stage_1200,wire_length_um,218501
