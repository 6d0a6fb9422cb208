name,figure,value
rdc_lane,bench_cycles,39525
rdc_lane,bench_throughput_mbps,544.2
rdc_lane,bench_window_end_ns,151314
rdc_lane,bench_window_start_ns,45709.6
rdc_lane,bench_xtalk_errors_off,87
rdc_lane,bench_xtalk_errors_on,0
rdc_lane,cell_area_um2,305427
rdc_lane,core_area_um2,672910
rdc_lane,die_area_um2,691833
rdc_lane,excepted_endpoints,0
rdc_lane,exceptions,4
rdc_lane,hold_slack_ns,0.079371
rdc_lane,period_ns,7.35
rdc_lane,power_mw,25.0161
rdc_lane,setup_slack_ns,0.864369
rdc_lane,synth_cells,17413
rdc_lane,timed_endpoints,14078
rdc_lane,wire_length_um,694703
rdc_lane-base,bench_cycles,40753
rdc_lane-base,bench_throughput_mbps,544.2
rdc_lane-base,bench_window_end_ns,151314
rdc_lane-base,bench_window_start_ns,45709.6
rdc_lane-base,bench_xtalk_errors_off,87
rdc_lane-base,bench_xtalk_errors_on,0
rdc_lane-base,cell_area_um2,311803
rdc_lane-base,core_area_um2,672910
rdc_lane-base,die_area_um2,691833
rdc_lane-base,excepted_endpoints,0
rdc_lane-base,exceptions,4
rdc_lane-base,hold_slack_ns,0.086267
rdc_lane-base,period_ns,7.35
rdc_lane-base,power_mw,24.8808
rdc_lane-base,setup_slack_ns,0.623366
rdc_lane-base,synth_cells,17516
rdc_lane-base,timed_endpoints,14222
rdc_lane-base,wire_length_um,718863
rdc_lane-eco1,bench_cycles,40753
rdc_lane-eco1,bench_throughput_mbps,544.2
rdc_lane-eco1,bench_window_end_ns,151314
rdc_lane-eco1,bench_window_start_ns,45709.6
rdc_lane-eco1,bench_xtalk_errors_off,87
rdc_lane-eco1,bench_xtalk_errors_on,0
rdc_lane-eco1,cell_area_um2,306225
rdc_lane-eco1,core_area_um2,672910
rdc_lane-eco1,die_area_um2,691833
rdc_lane-eco1,excepted_endpoints,0
rdc_lane-eco1,exceptions,4
rdc_lane-eco1,hold_slack_ns,0.081892
rdc_lane-eco1,period_ns,7.35
rdc_lane-eco1,power_mw,24.7993
rdc_lane-eco1,setup_slack_ns,0.483114
rdc_lane-eco1,synth_cells,17518
rdc_lane-eco1,timed_endpoints,14078
rdc_lane-eco1,wire_length_um,730469
rdc_lane-rev3,bench_cycles,40753
rdc_lane-rev3,bench_throughput_mbps,544.2
rdc_lane-rev3,bench_window_end_ns,151314
rdc_lane-rev3,bench_window_start_ns,45709.6
rdc_lane-rev3,bench_xtalk_errors_off,87
rdc_lane-rev3,bench_xtalk_errors_on,0
rdc_lane-rev3,cell_area_um2,316333
rdc_lane-rev3,core_area_um2,672910
rdc_lane-rev3,die_area_um2,691833
rdc_lane-rev3,excepted_endpoints,0
rdc_lane-rev3,exceptions,4
rdc_lane-rev3,hold_slack_ns,0.080784
rdc_lane-rev3,period_ns,7.35
rdc_lane-rev3,power_mw,24.9798
rdc_lane-rev3,setup_slack_ns,0.891401
rdc_lane-rev3,synth_cells,17794
rdc_lane-rev3,timed_endpoints,14510
rdc_lane-rev3,wire_length_um,717082
rdc_lane-rev4,bench_cycles,40753
rdc_lane-rev4,bench_throughput_mbps,544.2
rdc_lane-rev4,bench_window_end_ns,151314
rdc_lane-rev4,bench_window_start_ns,45709.6
rdc_lane-rev4,bench_xtalk_errors_off,84
rdc_lane-rev4,bench_xtalk_errors_on,0
rdc_lane-rev4,cell_area_um2,319224
rdc_lane-rev4,core_area_um2,672910
rdc_lane-rev4,die_area_um2,691833
rdc_lane-rev4,excepted_endpoints,0
rdc_lane-rev4,exceptions,4
rdc_lane-rev4,hold_slack_ns,0.066209
rdc_lane-rev4,period_ns,7.35
rdc_lane-rev4,power_mw,25.2628
rdc_lane-rev4,setup_slack_ns,0.722753
rdc_lane-rev4,synth_cells,17883
rdc_lane-rev4,timed_endpoints,14546
rdc_lane-rev4,wire_length_um,723307
rdc_lane_150mhz,bench_cycles,41290
rdc_lane_150mhz,bench_throughput_mbps,600.6
rdc_lane_150mhz,bench_window_end_ns,138355
rdc_lane_150mhz,bench_window_start_ns,42664
rdc_lane_150mhz,bench_xtalk_errors_off,87
rdc_lane_150mhz,bench_xtalk_errors_on,0
rdc_lane_150mhz,cell_area_um2,305329
rdc_lane_150mhz,core_area_um2,672910
rdc_lane_150mhz,die_area_um2,691833
rdc_lane_150mhz,excepted_endpoints,0
rdc_lane_150mhz,exceptions,4
rdc_lane_150mhz,hold_slack_ns,0.063217
rdc_lane_150mhz,period_ns,6.66
rdc_lane_150mhz,power_mw,26.6924
rdc_lane_150mhz,setup_slack_ns,0.290317
rdc_lane_150mhz,synth_cells,17516
rdc_lane_150mhz,timed_endpoints,14078
rdc_lane_150mhz,wire_length_um,704937
rdc_lane_150mhz-base,bench_cycles,41290
rdc_lane_150mhz-base,bench_throughput_mbps,600.6
rdc_lane_150mhz-base,bench_window_end_ns,138355
rdc_lane_150mhz-base,bench_window_start_ns,42664
rdc_lane_150mhz-base,bench_xtalk_errors_off,87
rdc_lane_150mhz-base,bench_xtalk_errors_on,0
rdc_lane_150mhz-base,cell_area_um2,311803
rdc_lane_150mhz-base,core_area_um2,672910
rdc_lane_150mhz-base,die_area_um2,691833
rdc_lane_150mhz-base,excepted_endpoints,0
rdc_lane_150mhz-base,exceptions,4
rdc_lane_150mhz-base,hold_slack_ns,0.086267
rdc_lane_150mhz-base,period_ns,6.66
rdc_lane_150mhz-base,power_mw,27.287
rdc_lane_150mhz-base,setup_slack_ns,0.209367
rdc_lane_150mhz-base,synth_cells,17516
rdc_lane_150mhz-base,timed_endpoints,14222
rdc_lane_150mhz-base,wire_length_um,718863
rdc_lane_150mhz-rev3,bench_cycles,41290
rdc_lane_150mhz-rev3,bench_throughput_mbps,600.6
rdc_lane_150mhz-rev3,bench_window_end_ns,138355
rdc_lane_150mhz-rev3,bench_window_start_ns,42664
rdc_lane_150mhz-rev3,bench_xtalk_errors_off,87
rdc_lane_150mhz-rev3,bench_xtalk_errors_on,0
rdc_lane_150mhz-rev3,cell_area_um2,316333
rdc_lane_150mhz-rev3,core_area_um2,672910
rdc_lane_150mhz-rev3,die_area_um2,691833
rdc_lane_150mhz-rev3,excepted_endpoints,0
rdc_lane_150mhz-rev3,exceptions,4
rdc_lane_150mhz-rev3,hold_slack_ns,0.080784
rdc_lane_150mhz-rev3,period_ns,6.66
rdc_lane_150mhz-rev3,power_mw,27.3951
rdc_lane_150mhz-rev3,setup_slack_ns,0.27987
rdc_lane_150mhz-rev3,synth_cells,17794
rdc_lane_150mhz-rev3,timed_endpoints,14510
rdc_lane_150mhz-rev3,wire_length_um,717082
rdc_lane_150mhz-rev4,bench_cycles,41290
rdc_lane_150mhz-rev4,bench_throughput_mbps,600.6
rdc_lane_150mhz-rev4,bench_window_end_ns,138355
rdc_lane_150mhz-rev4,bench_window_start_ns,42664
rdc_lane_150mhz-rev4,bench_xtalk_errors_off,84
rdc_lane_150mhz-rev4,bench_xtalk_errors_on,0
rdc_lane_150mhz-rev4,cell_area_um2,319224
rdc_lane_150mhz-rev4,core_area_um2,672910
rdc_lane_150mhz-rev4,die_area_um2,691833
rdc_lane_150mhz-rev4,excepted_endpoints,0
rdc_lane_150mhz-rev4,exceptions,4
rdc_lane_150mhz-rev4,hold_slack_ns,0.066209
rdc_lane_150mhz-rev4,period_ns,6.66
rdc_lane_150mhz-rev4,power_mw,27.7178
rdc_lane_150mhz-rev4,setup_slack_ns,0.270575
rdc_lane_150mhz-rev4,synth_cells,17883
rdc_lane_150mhz-rev4,timed_endpoints,14546
rdc_lane_150mhz-rev4,wire_length_um,723307
rdc_top,bench_cycles,39525
rdc_top,bench_throughput_mbps,544.2
rdc_top,bench_window_end_ns,151314
rdc_top,bench_window_start_ns,45709.6
rdc_top,bench_xtalk_errors_off,87
rdc_top,bench_xtalk_errors_on,0
rdc_top,cell_area_um2,245599
rdc_top,core_area_um2,4.03152e+06
rdc_top,die_area_um2,4.0732e+06
rdc_top,excepted_endpoints,304
rdc_top,exceptions,13
rdc_top,hold_slack_ns,0.094751
rdc_top,max_delays_ns,47.35
rdc_top,period_ns,7.35
rdc_top,power_mw,117.315
rdc_top,setup_slack_ns,0.589731
rdc_top,synth_cells,9223
rdc_top,timed_endpoints,15106
rdc_top,wire_length_um,1.04197e+06
rdc_top-base,bench_cycles,40753
rdc_top-base,bench_throughput_mbps,544.2
rdc_top-base,bench_window_end_ns,151314
rdc_top-base,bench_window_start_ns,45709.6
rdc_top-base,bench_xtalk_errors_off,87
rdc_top-base,bench_xtalk_errors_on,0
rdc_top-base,cell_area_um2,258115
rdc_top-base,core_area_um2,4.03152e+06
rdc_top-base,die_area_um2,4.0732e+06
rdc_top-base,excepted_endpoints,304
rdc_top-base,exceptions,13
rdc_top-base,hold_slack_ns,0.113574
rdc_top-base,max_delays_ns,47.35
rdc_top-base,period_ns,7.35
rdc_top-base,power_mw,117.338
rdc_top-base,setup_slack_ns,0.462436
rdc_top-base,synth_cells,9250
rdc_top-base,timed_endpoints,15354
rdc_top-base,wire_length_um,1.08591e+06
rdc_top-eco1,bench_cycles,40753
rdc_top-eco1,bench_throughput_mbps,544.2
rdc_top-eco1,bench_window_end_ns,151314
rdc_top-eco1,bench_window_start_ns,45709.6
rdc_top-eco1,bench_xtalk_errors_off,87
rdc_top-eco1,bench_xtalk_errors_on,0
rdc_top-eco1,cell_area_um2,247043
rdc_top-eco1,core_area_um2,4.03152e+06
rdc_top-eco1,die_area_um2,4.0732e+06
rdc_top-eco1,excepted_endpoints,304
rdc_top-eco1,exceptions,13
rdc_top-eco1,hold_slack_ns,0.092371
rdc_top-eco1,max_delays_ns,47.35
rdc_top-eco1,period_ns,7.35
rdc_top-eco1,power_mw,116.439
rdc_top-eco1,setup_slack_ns,0.380839
rdc_top-eco1,synth_cells,9230
rdc_top-eco1,timed_endpoints,15106
rdc_top-eco1,wire_length_um,1.12349e+06
rdc_top-rev2,bench_cycles,40753
rdc_top-rev2,bench_throughput_mbps,544.2
rdc_top-rev2,bench_window_end_ns,151314
rdc_top-rev2,bench_window_start_ns,45709.6
rdc_top-rev2,bench_xtalk_errors_off,87
rdc_top-rev2,bench_xtalk_errors_on,0
rdc_top-rev2,cell_area_um2,258115
rdc_top-rev2,core_area_um2,4.03152e+06
rdc_top-rev2,die_area_um2,4.0732e+06
rdc_top-rev2,excepted_endpoints,304
rdc_top-rev2,exceptions,13
rdc_top-rev2,hold_slack_ns,0.113311
rdc_top-rev2,max_delays_ns,47.35
rdc_top-rev2,period_ns,7.35
rdc_top-rev2,power_mw,117.35
rdc_top-rev2,setup_slack_ns,0.462436
rdc_top-rev2,synth_cells,9333
rdc_top-rev2,timed_endpoints,15378
rdc_top-rev2,wire_length_um,1.11021e+06
rdc_top-rev3,bench_cycles,40753
rdc_top-rev3,bench_throughput_mbps,544.2
rdc_top-rev3,bench_window_end_ns,151314
rdc_top-rev3,bench_window_start_ns,45709.6
rdc_top-rev3,bench_xtalk_errors_off,87
rdc_top-rev3,bench_xtalk_errors_on,0
rdc_top-rev3,cell_area_um2,298912
rdc_top-rev3,core_area_um2,4.03152e+06
rdc_top-rev3,die_area_um2,4.0732e+06
rdc_top-rev3,excepted_endpoints,304
rdc_top-rev3,exceptions,13
rdc_top-rev3,hold_slack_ns,0.105748
rdc_top-rev3,max_delays_ns,47.35
rdc_top-rev3,period_ns,7.35
rdc_top-rev3,power_mw,119.399
rdc_top-rev3,setup_slack_ns,0.633497
rdc_top-rev3,synth_cells,11516
rdc_top-rev3,timed_endpoints,16876
rdc_top-rev3,wire_length_um,1.31745e+06
rdc_top-rev4,bench_cycles,40753
rdc_top-rev4,bench_throughput_mbps,544.2
rdc_top-rev4,bench_window_end_ns,151314
rdc_top-rev4,bench_window_start_ns,45709.6
rdc_top-rev4,bench_xtalk_errors_off,84
rdc_top-rev4,bench_xtalk_errors_on,0
rdc_top-rev4,cell_area_um2,299421
rdc_top-rev4,core_area_um2,4.03152e+06
rdc_top-rev4,die_area_um2,4.0732e+06
rdc_top-rev4,excepted_endpoints,304
rdc_top-rev4,exceptions,13
rdc_top-rev4,hold_slack_ns,0.102261
rdc_top-rev4,max_delays_ns,47.35
rdc_top-rev4,period_ns,7.35
rdc_top-rev4,power_mw,120.798
rdc_top-rev4,setup_slack_ns,0.493715
rdc_top-rev4,synth_cells,11545
rdc_top-rev4,timed_endpoints,16900
rdc_top-rev4,wire_length_um,1.31546e+06
rdc_top_150mhz,bench_cycles,41290
rdc_top_150mhz,bench_throughput_mbps,600.6
rdc_top_150mhz,bench_window_end_ns,138355
rdc_top_150mhz,bench_window_start_ns,42664
rdc_top_150mhz,bench_xtalk_errors_off,87
rdc_top_150mhz,bench_xtalk_errors_on,0
rdc_top_150mhz,cell_area_um2,245958
rdc_top_150mhz,core_area_um2,4.03152e+06
rdc_top_150mhz,die_area_um2,4.0732e+06
rdc_top_150mhz,excepted_endpoints,304
rdc_top_150mhz,exceptions,13
rdc_top_150mhz,hold_slack_ns,0.099075
rdc_top_150mhz,max_delays_ns,46.66
rdc_top_150mhz,period_ns,6.66
rdc_top_150mhz,power_mw,125.778
rdc_top_150mhz,setup_slack_ns,0.302957
rdc_top_150mhz,synth_cells,9273
rdc_top_150mhz,timed_endpoints,15106
rdc_top_150mhz,wire_length_um,1.0637e+06
rdc_top_150mhz-base,bench_cycles,41290
rdc_top_150mhz-base,bench_throughput_mbps,600.6
rdc_top_150mhz-base,bench_window_end_ns,138355
rdc_top_150mhz-base,bench_window_start_ns,42664
rdc_top_150mhz-base,bench_xtalk_errors_off,87
rdc_top_150mhz-base,bench_xtalk_errors_on,0
rdc_top_150mhz-base,cell_area_um2,258115
rdc_top_150mhz-base,core_area_um2,4.03152e+06
rdc_top_150mhz-base,die_area_um2,4.0732e+06
rdc_top_150mhz-base,excepted_endpoints,304
rdc_top_150mhz-base,exceptions,13
rdc_top_150mhz-base,hold_slack_ns,0.113574
rdc_top_150mhz-base,max_delays_ns,46.66
rdc_top_150mhz-base,period_ns,6.66
rdc_top_150mhz-base,power_mw,128.769
rdc_top_150mhz-base,setup_slack_ns,0.222436
rdc_top_150mhz-base,synth_cells,9250
rdc_top_150mhz-base,timed_endpoints,15354
rdc_top_150mhz-base,wire_length_um,1.08591e+06
rdc_top_150mhz-rev2,bench_cycles,41290
rdc_top_150mhz-rev2,bench_throughput_mbps,600.6
rdc_top_150mhz-rev2,bench_window_end_ns,138355
rdc_top_150mhz-rev2,bench_window_start_ns,42664
rdc_top_150mhz-rev2,bench_xtalk_errors_off,87
rdc_top_150mhz-rev2,bench_xtalk_errors_on,0
rdc_top_150mhz-rev2,cell_area_um2,258115
rdc_top_150mhz-rev2,core_area_um2,4.03152e+06
rdc_top_150mhz-rev2,die_area_um2,4.0732e+06
rdc_top_150mhz-rev2,excepted_endpoints,304
rdc_top_150mhz-rev2,exceptions,13
rdc_top_150mhz-rev2,hold_slack_ns,0.113311
rdc_top_150mhz-rev2,max_delays_ns,46.66
rdc_top_150mhz-rev2,period_ns,6.66
rdc_top_150mhz-rev2,power_mw,128.783
rdc_top_150mhz-rev2,setup_slack_ns,0.169794
rdc_top_150mhz-rev2,synth_cells,9333
rdc_top_150mhz-rev2,timed_endpoints,15378
rdc_top_150mhz-rev2,wire_length_um,1.11021e+06
rdc_top_150mhz-rev3,bench_cycles,41290
rdc_top_150mhz-rev3,bench_throughput_mbps,600.6
rdc_top_150mhz-rev3,bench_window_end_ns,138355
rdc_top_150mhz-rev3,bench_window_start_ns,42664
rdc_top_150mhz-rev3,bench_xtalk_errors_off,87
rdc_top_150mhz-rev3,bench_xtalk_errors_on,0
rdc_top_150mhz-rev3,cell_area_um2,298912
rdc_top_150mhz-rev3,core_area_um2,4.03152e+06
rdc_top_150mhz-rev3,die_area_um2,4.0732e+06
rdc_top_150mhz-rev3,excepted_endpoints,304
rdc_top_150mhz-rev3,exceptions,13
rdc_top_150mhz-rev3,hold_slack_ns,0.105748
rdc_top_150mhz-rev3,max_delays_ns,46.66
rdc_top_150mhz-rev3,period_ns,6.66
rdc_top_150mhz-rev3,power_mw,131.042
rdc_top_150mhz-rev3,setup_slack_ns,0.393497
rdc_top_150mhz-rev3,synth_cells,11516
rdc_top_150mhz-rev3,timed_endpoints,16876
rdc_top_150mhz-rev3,wire_length_um,1.31745e+06
rdc_top_150mhz-rev4,bench_cycles,41290
rdc_top_150mhz-rev4,bench_throughput_mbps,600.6
rdc_top_150mhz-rev4,bench_window_end_ns,138355
rdc_top_150mhz-rev4,bench_window_start_ns,42664
rdc_top_150mhz-rev4,bench_xtalk_errors_off,84
rdc_top_150mhz-rev4,bench_xtalk_errors_on,0
rdc_top_150mhz-rev4,cell_area_um2,299421
rdc_top_150mhz-rev4,core_area_um2,4.03152e+06
rdc_top_150mhz-rev4,die_area_um2,4.0732e+06
rdc_top_150mhz-rev4,excepted_endpoints,304
rdc_top_150mhz-rev4,exceptions,13
rdc_top_150mhz-rev4,hold_slack_ns,0.102261
rdc_top_150mhz-rev4,max_delays_ns,46.66
rdc_top_150mhz-rev4,period_ns,6.66
rdc_top_150mhz-rev4,power_mw,132.63
rdc_top_150mhz-rev4,setup_slack_ns,0.253714
rdc_top_150mhz-rev4,synth_cells,11545
rdc_top_150mhz-rev4,timed_endpoints,16900
rdc_top_150mhz-rev4,wire_length_um,1.31546e+06
