name,figure,value
bahia_mcf,bench_msps,140.607
bahia_mcf,bench_traffic_end_ns,31969.4
bahia_mcf,bench_traffic_start_ns,21301.4
bahia_mcf,cell_area_um2,3572.74
bahia_mcf,core_area_um2,132492
bahia_mcf,die_area_um2,134194
bahia_mcf,excepted_endpoints,360
bahia_mcf,exceptions,8
bahia_mcf,hold_slack_ns,0.007634
bahia_mcf,max_delays_ns,0.889
bahia_mcf,period_ns,0.889
bahia_mcf,power_mw,529.967
bahia_mcf,setup_slack_ns,0.02231
bahia_mcf,synth_cells,9870
bahia_mcf,timed_endpoints,19208
bahia_mcf,wire_length_um,650690
bahia_mcf_b1,bench_msps,140.607
bahia_mcf_b1,bench_traffic_end_ns,31969.4
bahia_mcf_b1,bench_traffic_start_ns,21301.4
bahia_mcf_b1,cell_area_um2,3572.74
bahia_mcf_b1,core_area_um2,132492
bahia_mcf_b1,die_area_um2,134194
bahia_mcf_b1,excepted_endpoints,360
bahia_mcf_b1,exceptions,8
bahia_mcf_b1,hold_slack_ns,0.007634
bahia_mcf_b1,max_delays_ns,0.889
bahia_mcf_b1,period_ns,0.889
bahia_mcf_b1,power_mw,529.992
bahia_mcf_b1,setup_slack_ns,0.02231
bahia_mcf_b1,synth_cells,9875
bahia_mcf_b1,timed_endpoints,19208
bahia_mcf_b1,wire_length_um,650722
bahia_mcf_c,bench_converter_msps,153.6
bahia_mcf_c,bench_msps,153.752
bahia_mcf_c,bench_traffic_end_ns,28578
bahia_mcf_c,bench_traffic_start_ns,18822
bahia_mcf_c,cell_area_um2,3859.52
bahia_mcf_c,core_area_um2,132492
bahia_mcf_c,die_area_um2,134194
bahia_mcf_c,excepted_endpoints,360
bahia_mcf_c,exceptions,8
bahia_mcf_c,hold_slack_ns,0.006208
bahia_mcf_c,max_delays_ns,0.813
bahia_mcf_c,period_ns,0.813
bahia_mcf_c,power_mw,583.086
bahia_mcf_c,setup_slack_ns,0.034306
bahia_mcf_c,synth_cells,9856
bahia_mcf_c,timed_endpoints,19208
bahia_mcf_c,wire_length_um,676997
bahia_mcf_d,bench_converter_msps,153.6
bahia_mcf_d,bench_msps,153.752
bahia_mcf_d,bench_traffic_end_ns,28578
bahia_mcf_d,bench_traffic_start_ns,18822
bahia_mcf_d,cell_area_um2,3436.11
bahia_mcf_d,core_area_um2,135160
bahia_mcf_d,die_area_um2,136831
bahia_mcf_d,excepted_endpoints,360
bahia_mcf_d,exceptions,8
bahia_mcf_d,hold_slack_ns,0.007018
bahia_mcf_d,max_delays_ns,0.813
bahia_mcf_d,period_ns,0.813
bahia_mcf_d,power_mw,577.549
bahia_mcf_d,setup_slack_ns,0.013067
bahia_mcf_d,synth_cells,9856
bahia_mcf_d,timed_endpoints,19208
bahia_mcf_d,wire_length_um,624229
mcf_lane,bench_msps,140.607
mcf_lane,bench_traffic_end_ns,31969.4
mcf_lane,bench_traffic_start_ns,21301.4
mcf_lane,cell_area_um2,2522.31
mcf_lane,core_area_um2,11380.6
mcf_lane,die_area_um2,12328.4
mcf_lane,excepted_endpoints,504
mcf_lane,exceptions,6
mcf_lane,hold_slack_ns,0.007745
mcf_lane,max_delays_ns,10.889
mcf_lane,period_ns,0.889
mcf_lane,power_mw,63.1144
mcf_lane,setup_slack_ns,0.031867
mcf_lane,synth_cells,13179
mcf_lane,timed_endpoints,11466
mcf_lane,wire_length_um,139907
mcf_lane_b1,bench_msps,140.607
mcf_lane_b1,bench_traffic_end_ns,31969.4
mcf_lane_b1,bench_traffic_start_ns,21301.4
mcf_lane_b1,cell_area_um2,2522.31
mcf_lane_b1,core_area_um2,11380.6
mcf_lane_b1,die_area_um2,12328.4
mcf_lane_b1,excepted_endpoints,504
mcf_lane_b1,exceptions,6
mcf_lane_b1,hold_slack_ns,0.007752
mcf_lane_b1,max_delays_ns,10.889
mcf_lane_b1,period_ns,0.889
mcf_lane_b1,power_mw,63.1172
mcf_lane_b1,setup_slack_ns,0.03189
mcf_lane_b1,synth_cells,13181
mcf_lane_b1,timed_endpoints,11466
mcf_lane_b1,wire_length_um,139985
mcf_lane_c,bench_converter_msps,153.6
mcf_lane_c,bench_msps,153.752
mcf_lane_c,bench_traffic_end_ns,28578
mcf_lane_c,bench_traffic_start_ns,18822
mcf_lane_c,cell_area_um2,2574.1
mcf_lane_c,core_area_um2,11380.6
mcf_lane_c,die_area_um2,12328.4
mcf_lane_c,excepted_endpoints,504
mcf_lane_c,exceptions,6
mcf_lane_c,hold_slack_ns,0.0067
mcf_lane_c,max_delays_ns,10.813
mcf_lane_c,period_ns,0.813
mcf_lane_c,power_mw,69.2472
mcf_lane_c,setup_slack_ns,0.035049
mcf_lane_c,synth_cells,13884
mcf_lane_c,timed_endpoints,11466
mcf_lane_c,wire_length_um,144724
