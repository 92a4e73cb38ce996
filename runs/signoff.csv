name,figure,value
pcc_lane,bench_cycles_per_sample,2
pcc_lane,bench_idle_end_ns,7372.9
pcc_lane,bench_idle_start_ns,1031.7
pcc_lane,bench_latency_cycles,2
pcc_lane,bench_workload_end_ns,35005.6
pcc_lane,bench_workload_start_ns,18716.3
pcc_lane,cell_area_um2,5224.89
pcc_lane,core_area_um2,8622.03
pcc_lane,die_area_um2,9028.87
pcc_lane,excepted_endpoints,264
pcc_lane,exceptions,12
pcc_lane,hold_slack_ns,0.010026
pcc_lane,max_delays_ns,15.909
pcc_lane,period_ns,0.909
pcc_lane,power_mw,21.0054
pcc_lane,setup_slack_ns,0.0262
pcc_lane,synth_cells,31946
pcc_lane,timed_endpoints,21016
pcc_lane,wire_length_um,155268
tusker_pcc,bench_cycles_per_sample,2
tusker_pcc,bench_idle_end_ns,7372.9
tusker_pcc,bench_idle_start_ns,1031.7
tusker_pcc,bench_latency_cycles,2
tusker_pcc,bench_workload_end_ns,35005.6
tusker_pcc,bench_workload_start_ns,18716.3
tusker_pcc,cell_area_um2,4296.52
tusker_pcc,core_area_um2,65340.6
tusker_pcc,die_area_um2,105837
tusker_pcc,excepted_endpoints,5048
tusker_pcc,exceptions,26
tusker_pcc,hold_slack_ns,0.012202
tusker_pcc,max_delays_ns,17.727
tusker_pcc,period_ns,0.909
tusker_pcc,power_mw,207.078
tusker_pcc,setup_slack_ns,0.012621
tusker_pcc,synth_cells,18955
tusker_pcc,timed_endpoints,31713
tusker_pcc,wire_length_um,472215
