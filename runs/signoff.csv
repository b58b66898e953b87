name,figure,value
ceibo_iqc,bench_frame_cycles,18430
ceibo_iqc,cell_area_um2,8072.65
ceibo_iqc,core_area_um2,17759.1
ceibo_iqc,die_area_um2,18347.9
ceibo_iqc,excepted_endpoints,242
ceibo_iqc,exceptions,17
ceibo_iqc,hold_slack_ns,0.009911
ceibo_iqc,max_delays_ns,0.889
ceibo_iqc,period_ns,0.889
ceibo_iqc,power_mw,53.6518
ceibo_iqc,setup_slack_ns,0.055618
ceibo_iqc,synth_cells,46469
ceibo_iqc,timed_endpoints,38834
ceibo_iqc,wire_length_um,324663
ceibo_iqc-clip,bench_frame_cycles,18429
ceibo_iqc-clip,cell_area_um2,8144.04
ceibo_iqc-clip,core_area_um2,17759.1
ceibo_iqc-clip,die_area_um2,18347.9
ceibo_iqc-clip,excepted_endpoints,242
ceibo_iqc-clip,exceptions,17
ceibo_iqc-clip,hold_slack_ns,0.009091
ceibo_iqc-clip,max_delays_ns,0.889
ceibo_iqc-clip,period_ns,0.889
ceibo_iqc-clip,power_mw,53.5611
ceibo_iqc-clip,setup_slack_ns,0.042538
ceibo_iqc-clip,synth_cells,46613
ceibo_iqc-clip,timed_endpoints,38874
ceibo_iqc-clip,wire_length_um,332787
ceibo_iqc_1250,bench_frame_cycles,20505
ceibo_iqc_1250,cell_area_um2,8136.19
ceibo_iqc_1250,core_area_um2,17759.1
ceibo_iqc_1250,die_area_um2,18347.9
ceibo_iqc_1250,excepted_endpoints,242
ceibo_iqc_1250,exceptions,17
ceibo_iqc_1250,hold_slack_ns,0.009725
ceibo_iqc_1250,max_delays_ns,0.8
ceibo_iqc_1250,period_ns,0.8
ceibo_iqc_1250,power_mw,57.7287
ceibo_iqc_1250,setup_slack_ns,0.045268
ceibo_iqc_1250,synth_cells,46998
ceibo_iqc_1250,timed_endpoints,38874
ceibo_iqc_1250,wire_length_um,328266
ceibo_iqc_compact,bench_frame_cycles,18429
ceibo_iqc_compact,cell_area_um2,8193.46
ceibo_iqc_compact,core_area_um2,15774.4
ceibo_iqc_compact,die_area_um2,16329.6
ceibo_iqc_compact,excepted_endpoints,242
ceibo_iqc_compact,exceptions,17
ceibo_iqc_compact,hold_slack_ns,0.0095
ceibo_iqc_compact,max_delays_ns,0.889
ceibo_iqc_compact,period_ns,0.889
ceibo_iqc_compact,power_mw,53.0787
ceibo_iqc_compact,setup_slack_ns,0.057256
ceibo_iqc_compact,synth_cells,46613
ceibo_iqc_compact,timed_endpoints,38874
ceibo_iqc_compact,wire_length_um,315013
ceibo_iqc_compact-stall,bench_frame_cycles,18429
ceibo_iqc_compact-stall,cell_area_um2,8193.46
ceibo_iqc_compact-stall,core_area_um2,15774.4
ceibo_iqc_compact-stall,die_area_um2,16329.6
ceibo_iqc_compact-stall,excepted_endpoints,242
ceibo_iqc_compact-stall,exceptions,17
ceibo_iqc_compact-stall,hold_slack_ns,0.009521
ceibo_iqc_compact-stall,max_delays_ns,0.889
ceibo_iqc_compact-stall,period_ns,0.889
ceibo_iqc_compact-stall,power_mw,53.0829
ceibo_iqc_compact-stall,setup_slack_ns,0.051287
ceibo_iqc_compact-stall,synth_cells,46554
ceibo_iqc_compact-stall,timed_endpoints,38882
ceibo_iqc_compact-stall,wire_length_um,315160
ceibo_iqc_lowpower,bench_frame_cycles,18429
ceibo_iqc_lowpower,cell_area_um2,8590.65
ceibo_iqc_lowpower,core_area_um2,15774.4
ceibo_iqc_lowpower,die_area_um2,16329.6
ceibo_iqc_lowpower,excepted_endpoints,242
ceibo_iqc_lowpower,exceptions,17
ceibo_iqc_lowpower,hold_slack_ns,0.009983
ceibo_iqc_lowpower,max_delays_ns,0.889
ceibo_iqc_lowpower,period_ns,0.889
ceibo_iqc_lowpower,power_mw,43.5582
ceibo_iqc_lowpower,setup_slack_ns,0.030524
ceibo_iqc_lowpower,synth_cells,48940
ceibo_iqc_lowpower,timed_endpoints,40804
ceibo_iqc_lowpower,wire_length_um,324209
