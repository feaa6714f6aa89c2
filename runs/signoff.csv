name,figure,value
jerome_wfs,bench_frame_interval_cycles,262144
jerome_wfs,bench_frames_start_ns,820265
jerome_wfs,bench_raw_latency_cycles,2
jerome_wfs,bench_record_latency_cycles,557
jerome_wfs,cell_area_um2,2.36845e+06
jerome_wfs,core_area_um2,6.18417e+06
jerome_wfs,die_area_um2,6.29555e+06
jerome_wfs,excepted_endpoints,3046
jerome_wfs,exceptions,20
jerome_wfs,hold_slack_ns,0.066766
jerome_wfs,max_delays_ns,18
jerome_wfs,period_ns,8
jerome_wfs,power_mw,61.119
jerome_wfs,setup_slack_ns,0.550982
jerome_wfs,synth_cells,100708
jerome_wfs,timed_endpoints,82328
jerome_wfs,wire_length_um,8.54773e+06
jerome_wfs_143,bench_frame_interval_cycles,262144
jerome_wfs_143,bench_frames_start_ns,837250
jerome_wfs_143,bench_raw_latency_cycles,2
jerome_wfs_143,bench_record_latency_cycles,566
jerome_wfs_143,cell_area_um2,2.41895e+06
jerome_wfs_143,core_area_um2,6.18417e+06
jerome_wfs_143,die_area_um2,6.29555e+06
jerome_wfs_143,excepted_endpoints,3178
jerome_wfs_143,exceptions,20
jerome_wfs_143,hold_slack_ns,0.084055
jerome_wfs_143,max_delays_ns,25
jerome_wfs_143,period_ns,7
jerome_wfs_143,power_mw,69.5651
jerome_wfs_143,setup_slack_ns,0.116898
jerome_wfs_143,synth_cells,101880
jerome_wfs_143,timed_endpoints,85656
jerome_wfs_143,wire_length_um,9.26773e+06
jerome_wfs_eco1,bench_frame_interval_cycles,262144
jerome_wfs_eco1,bench_frames_start_ns,820265
jerome_wfs_eco1,bench_raw_latency_cycles,2
jerome_wfs_eco1,bench_record_latency_cycles,557
jerome_wfs_eco1,cell_area_um2,2.3708e+06
jerome_wfs_eco1,core_area_um2,6.18417e+06
jerome_wfs_eco1,die_area_um2,6.29555e+06
jerome_wfs_eco1,excepted_endpoints,3116
jerome_wfs_eco1,exceptions,20
jerome_wfs_eco1,hold_slack_ns,0.068139
jerome_wfs_eco1,max_delays_ns,18
jerome_wfs_eco1,period_ns,8
jerome_wfs_eco1,power_mw,60.2751
jerome_wfs_eco1,setup_slack_ns,0.447518
jerome_wfs_eco1,synth_cells,100912
jerome_wfs_eco1,timed_endpoints,82534
jerome_wfs_eco1,wire_length_um,8.6948e+06
jerome_wfs_m3,bench_frame_interval_cycles,262144
jerome_wfs_m3,bench_frames_start_ns,410665
jerome_wfs_m3,bench_raw_latency_cycles,2
jerome_wfs_m3,bench_record_latency_cycles,557
jerome_wfs_m3,cell_area_um2,1.64702e+06
jerome_wfs_m3,core_area_um2,3.97079e+06
jerome_wfs_m3,die_area_um2,4.05916e+06
jerome_wfs_m3,excepted_endpoints,2724
jerome_wfs_m3,exceptions,20
jerome_wfs_m3,hold_slack_ns,0.070737
jerome_wfs_m3,max_delays_ns,18
jerome_wfs_m3,period_ns,8
jerome_wfs_m3,power_mw,54.4518
jerome_wfs_m3,setup_slack_ns,0.774435
jerome_wfs_m3,synth_cells,65508
jerome_wfs_m3,timed_endpoints,61751
jerome_wfs_m3,wire_length_um,6.18181e+06
