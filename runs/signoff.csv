name,figure,value
bahia_mcf,bench_msps,140.607
bahia_mcf,bench_traffic_end_ns,31969.4
bahia_mcf,bench_traffic_start_ns,21301.4
bahia_mcf,cell_area_um2,3459.25
bahia_mcf,core_area_um2,132492
bahia_mcf,die_area_um2,134194
bahia_mcf,excepted_endpoints,360
bahia_mcf,exceptions,8
bahia_mcf,hold_slack_ns,0.006416
bahia_mcf,max_delays_ns,0.889
bahia_mcf,period_ns,0.889
bahia_mcf,power_mw,531.582
bahia_mcf,setup_slack_ns,0.029573
bahia_mcf,synth_cells,9892
bahia_mcf,timed_endpoints,19208
bahia_mcf,wire_length_um,649407
bahia_mcf_b1,bench_msps,140.607
bahia_mcf_b1,bench_traffic_end_ns,31969.4
bahia_mcf_b1,bench_traffic_start_ns,21301.4
bahia_mcf_b1,cell_area_um2,3459.25
bahia_mcf_b1,core_area_um2,132492
bahia_mcf_b1,die_area_um2,134194
bahia_mcf_b1,excepted_endpoints,360
bahia_mcf_b1,exceptions,8
bahia_mcf_b1,hold_slack_ns,0.006416
bahia_mcf_b1,max_delays_ns,0.889
bahia_mcf_b1,period_ns,0.889
bahia_mcf_b1,power_mw,531.609
bahia_mcf_b1,setup_slack_ns,0.029573
bahia_mcf_b1,synth_cells,9897
bahia_mcf_b1,timed_endpoints,19208
bahia_mcf_b1,wire_length_um,649437
bahia_mcf_c,bench_converter_msps,153.6
bahia_mcf_c,bench_msps,153.752
bahia_mcf_c,bench_traffic_end_ns,28578
bahia_mcf_c,bench_traffic_start_ns,18822
bahia_mcf_c,cell_area_um2,3547.94
bahia_mcf_c,core_area_um2,132492
bahia_mcf_c,die_area_um2,134194
bahia_mcf_c,excepted_endpoints,360
bahia_mcf_c,exceptions,8
bahia_mcf_c,hold_slack_ns,0.007122
bahia_mcf_c,max_delays_ns,0.813
bahia_mcf_c,period_ns,0.813
bahia_mcf_c,power_mw,582.067
bahia_mcf_c,setup_slack_ns,0.028529
bahia_mcf_c,synth_cells,9842
bahia_mcf_c,timed_endpoints,19208
bahia_mcf_c,wire_length_um,648476
bahia_mcf_d,bench_converter_msps,153.6
bahia_mcf_d,bench_msps,153.752
bahia_mcf_d,bench_traffic_end_ns,28578
bahia_mcf_d,bench_traffic_start_ns,18822
bahia_mcf_d,cell_area_um2,3182.57
bahia_mcf_d,core_area_um2,135160
bahia_mcf_d,die_area_um2,136831
bahia_mcf_d,excepted_endpoints,360
bahia_mcf_d,exceptions,8
bahia_mcf_d,hold_slack_ns,0.008585
bahia_mcf_d,max_delays_ns,0.813
bahia_mcf_d,period_ns,0.813
bahia_mcf_d,power_mw,577.213
bahia_mcf_d,setup_slack_ns,0.028976
bahia_mcf_d,synth_cells,9842
bahia_mcf_d,timed_endpoints,19208
bahia_mcf_d,wire_length_um,580403
mcf_lane,bench_msps,140.607
mcf_lane,bench_traffic_end_ns,31969.4
mcf_lane,bench_traffic_start_ns,21301.4
mcf_lane,cell_area_um2,2576.42
mcf_lane,core_area_um2,11380.6
mcf_lane,die_area_um2,12328.4
mcf_lane,excepted_endpoints,504
mcf_lane,exceptions,6
mcf_lane,hold_slack_ns,0.00978
mcf_lane,max_delays_ns,10.889
mcf_lane,period_ns,0.889
mcf_lane,power_mw,63.3871
mcf_lane,setup_slack_ns,0.033995
mcf_lane,synth_cells,13093
mcf_lane,timed_endpoints,11466
mcf_lane,wire_length_um,150677
mcf_lane_b1,bench_msps,140.607
mcf_lane_b1,bench_traffic_end_ns,31969.4
mcf_lane_b1,bench_traffic_start_ns,21301.4
mcf_lane_b1,cell_area_um2,2576.42
mcf_lane_b1,core_area_um2,11380.6
mcf_lane_b1,die_area_um2,12328.4
mcf_lane_b1,excepted_endpoints,504
mcf_lane_b1,exceptions,6
mcf_lane_b1,hold_slack_ns,0.00978
mcf_lane_b1,max_delays_ns,10.889
mcf_lane_b1,period_ns,0.889
mcf_lane_b1,power_mw,63.3901
mcf_lane_b1,setup_slack_ns,0.033997
mcf_lane_b1,synth_cells,13095
mcf_lane_b1,timed_endpoints,11466
mcf_lane_b1,wire_length_um,150739
mcf_lane_c,bench_converter_msps,153.6
mcf_lane_c,bench_msps,153.752
mcf_lane_c,bench_traffic_end_ns,28578
mcf_lane_c,bench_traffic_start_ns,18822
mcf_lane_c,cell_area_um2,2604.32
mcf_lane_c,core_area_um2,11380.6
mcf_lane_c,die_area_um2,12328.4
mcf_lane_c,excepted_endpoints,504
mcf_lane_c,exceptions,6
mcf_lane_c,hold_slack_ns,0.009358
mcf_lane_c,max_delays_ns,10.813
mcf_lane_c,period_ns,0.813
mcf_lane_c,power_mw,69.4452
mcf_lane_c,setup_slack_ns,0.032833
mcf_lane_c,synth_cells,13953
mcf_lane_c,timed_endpoints,11466
mcf_lane_c,wire_length_um,150528
