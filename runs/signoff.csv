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
