name,figure,value
ceibo_iqc,bench_frame_cycles,18430
ceibo_iqc,cell_area_um2,8041.98
ceibo_iqc,core_area_um2,17759.1
ceibo_iqc,die_area_um2,18347.9
ceibo_iqc,excepted_endpoints,242
ceibo_iqc,exceptions,17
ceibo_iqc,hold_slack_ns,0.006874
ceibo_iqc,max_delays_ns,0.889
ceibo_iqc,period_ns,0.889
ceibo_iqc,power_mw,53.7122
ceibo_iqc,setup_slack_ns,0.049523
ceibo_iqc,synth_cells,45775
ceibo_iqc,timed_endpoints,38834
ceibo_iqc,wire_length_um,335275
ceibo_iqc-clip,bench_frame_cycles,18429
ceibo_iqc-clip,cell_area_um2,8110.99
ceibo_iqc-clip,core_area_um2,17759.1
ceibo_iqc-clip,die_area_um2,18347.9
ceibo_iqc-clip,excepted_endpoints,242
ceibo_iqc-clip,exceptions,17
ceibo_iqc-clip,hold_slack_ns,0.00681
ceibo_iqc-clip,max_delays_ns,0.889
ceibo_iqc-clip,period_ns,0.889
ceibo_iqc-clip,power_mw,53.6219
ceibo_iqc-clip,setup_slack_ns,0.033934
ceibo_iqc-clip,synth_cells,46124
ceibo_iqc-clip,timed_endpoints,38874
ceibo_iqc-clip,wire_length_um,342634
ceibo_iqc_1250,bench_frame_cycles,20505
ceibo_iqc_1250,cell_area_um2,8135.19
ceibo_iqc_1250,core_area_um2,17759.1
ceibo_iqc_1250,die_area_um2,18347.9
ceibo_iqc_1250,excepted_endpoints,242
ceibo_iqc_1250,exceptions,17
ceibo_iqc_1250,hold_slack_ns,0.009542
ceibo_iqc_1250,max_delays_ns,0.8
ceibo_iqc_1250,period_ns,0.8
ceibo_iqc_1250,power_mw,58.0893
ceibo_iqc_1250,setup_slack_ns,0.043079
ceibo_iqc_1250,synth_cells,46685
ceibo_iqc_1250,timed_endpoints,38874
ceibo_iqc_1250,wire_length_um,329094
ceibo_iqc_compact,bench_frame_cycles,18429
ceibo_iqc_compact,cell_area_um2,8183.64
ceibo_iqc_compact,core_area_um2,15774.4
ceibo_iqc_compact,die_area_um2,16329.6
ceibo_iqc_compact,excepted_endpoints,242
ceibo_iqc_compact,exceptions,17
ceibo_iqc_compact,hold_slack_ns,0.006481
ceibo_iqc_compact,max_delays_ns,0.889
ceibo_iqc_compact,period_ns,0.889
ceibo_iqc_compact,power_mw,53.2335
ceibo_iqc_compact,setup_slack_ns,0.052313
ceibo_iqc_compact,synth_cells,46124
ceibo_iqc_compact,timed_endpoints,38874
ceibo_iqc_compact,wire_length_um,317533
ceibo_iqc_compact-stall,bench_frame_cycles,18429
ceibo_iqc_compact-stall,cell_area_um2,8183.64
ceibo_iqc_compact-stall,core_area_um2,15774.4
ceibo_iqc_compact-stall,die_area_um2,16329.6
ceibo_iqc_compact-stall,excepted_endpoints,242
ceibo_iqc_compact-stall,exceptions,17
ceibo_iqc_compact-stall,hold_slack_ns,0.006503
ceibo_iqc_compact-stall,max_delays_ns,0.889
ceibo_iqc_compact-stall,period_ns,0.889
ceibo_iqc_compact-stall,power_mw,53.2378
ceibo_iqc_compact-stall,setup_slack_ns,0.052368
ceibo_iqc_compact-stall,synth_cells,45967
ceibo_iqc_compact-stall,timed_endpoints,38882
ceibo_iqc_compact-stall,wire_length_um,317640
ceibo_iqc_lowpower,bench_frame_cycles,18429
ceibo_iqc_lowpower,cell_area_um2,8536.68
ceibo_iqc_lowpower,core_area_um2,15774.4
ceibo_iqc_lowpower,die_area_um2,16329.6
ceibo_iqc_lowpower,excepted_endpoints,242
ceibo_iqc_lowpower,exceptions,17
ceibo_iqc_lowpower,hold_slack_ns,0.009879
ceibo_iqc_lowpower,max_delays_ns,0.889
ceibo_iqc_lowpower,period_ns,0.889
ceibo_iqc_lowpower,power_mw,43.1028
ceibo_iqc_lowpower,setup_slack_ns,0.042411
ceibo_iqc_lowpower,synth_cells,48321
ceibo_iqc_lowpower,timed_endpoints,40804
ceibo_iqc_lowpower,wire_length_um,322538
