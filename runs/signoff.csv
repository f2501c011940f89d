name,figure,value
koto_crd,bench_lane_throughput_pct,98.7
koto_crd,bench_read_latency_cycles,6
koto_crd,bench_workload_end_ns,2466
koto_crd,bench_workload_start_ns,995
koto_crd,cell_area_um2,5511.74
koto_crd,core_area_um2,102135
koto_crd,die_area_um2,104129
koto_crd,excepted_endpoints,2096
koto_crd,exceptions,21
koto_crd,hold_slack_ns,0.002052
koto_crd,max_delays_ns,0.3
koto_crd,multicycles,-1
koto_crd,period_ns,0.70922
koto_crd,power_mw,84.2859
koto_crd,setup_slack_ns,0.001903
koto_crd,synth_cells,14651
koto_crd,timed_endpoints,24330
koto_crd,wire_length_um,932343
koto_crd_eco,bench_lane_throughput_pct,98.7
koto_crd_eco,bench_read_latency_cycles,6
koto_crd_eco,bench_workload_end_ns,2466
koto_crd_eco,bench_workload_start_ns,995
koto_crd_eco,cell_area_um2,5521.29
koto_crd_eco,core_area_um2,102135
koto_crd_eco,die_area_um2,104129
koto_crd_eco,excepted_endpoints,2096
koto_crd_eco,exceptions,21
koto_crd_eco,hold_slack_ns,0.002052
koto_crd_eco,max_delays_ns,0.3
koto_crd_eco,multicycles,-1
koto_crd_eco,period_ns,0.70922
koto_crd_eco,power_mw,84.2886
koto_crd_eco,setup_slack_ns,0.001903
koto_crd_eco,synth_cells,15432
koto_crd_eco,timed_endpoints,24330
koto_crd_eco,wire_length_um,933031
koto_crd_link,bench_lane_throughput_pct,98.7
koto_crd_link,bench_read_latency_cycles,6
koto_crd_link,bench_workload_end_ns,2466
koto_crd_link,bench_workload_start_ns,995
koto_crd_link,cell_area_um2,5540.23
koto_crd_link,core_area_um2,102135
koto_crd_link,die_area_um2,104129
koto_crd_link,excepted_endpoints,2096
koto_crd_link,exceptions,21
koto_crd_link,hold_slack_ns,0.000374
koto_crd_link,max_delays_ns,0.3
koto_crd_link,multicycles,-1
koto_crd_link,period_ns,0.70922
koto_crd_link,power_mw,79.0108
koto_crd_link,setup_slack_ns,0.000245
koto_crd_link,synth_cells,14748
koto_crd_link,timed_endpoints,24614
koto_crd_link,wire_length_um,947926
koto_crd_lp,bench_lane_throughput_pct,98.7
koto_crd_lp,bench_read_latency_cycles,6
koto_crd_lp,bench_workload_end_ns,2466
koto_crd_lp,bench_workload_start_ns,995
koto_crd_lp,cell_area_um2,5574.6
koto_crd_lp,core_area_um2,102135
koto_crd_lp,die_area_um2,104129
koto_crd_lp,excepted_endpoints,2096
koto_crd_lp,exceptions,21
koto_crd_lp,hold_slack_ns,0.002138
koto_crd_lp,max_delays_ns,0.3
koto_crd_lp,multicycles,-1
koto_crd_lp,period_ns,0.70922
koto_crd_lp,power_mw,78.8892
koto_crd_lp,setup_slack_ns,0.002002
koto_crd_lp,synth_cells,14554
koto_crd_lp,timed_endpoints,24354
koto_crd_lp,wire_length_um,933364
koto_crd_metal,bench_lane_throughput_pct,98.7
koto_crd_metal,bench_read_latency_cycles,6
koto_crd_metal,bench_workload_end_ns,2466
koto_crd_metal,bench_workload_start_ns,995
koto_crd_metal,cell_area_um2,5540.23
koto_crd_metal,core_area_um2,102135
koto_crd_metal,die_area_um2,104129
koto_crd_metal,excepted_endpoints,2096
koto_crd_metal,exceptions,21
koto_crd_metal,hold_slack_ns,0.000291
koto_crd_metal,max_delays_ns,0.3
koto_crd_metal,multicycles,-1
koto_crd_metal,period_ns,0.70922
koto_crd_metal,power_mw,77.917
koto_crd_metal,setup_slack_ns,0.000653
koto_crd_metal,synth_cells,14748
koto_crd_metal,timed_endpoints,24614
koto_crd_metal,wire_length_um,947926
koto_crd_spare,bench_lane_throughput_pct,98.7
koto_crd_spare,bench_read_latency_cycles,6
koto_crd_spare,bench_workload_end_ns,2466
koto_crd_spare,bench_workload_start_ns,995
koto_crd_spare,cell_area_um2,5540.23
koto_crd_spare,core_area_um2,102135
koto_crd_spare,die_area_um2,104129
koto_crd_spare,excepted_endpoints,2096
koto_crd_spare,exceptions,21
koto_crd_spare,hold_slack_ns,0.000291
koto_crd_spare,max_delays_ns,0.3
koto_crd_spare,multicycles,-1
koto_crd_spare,period_ns,0.70922
koto_crd_spare,power_mw,77.8534
koto_crd_spare,setup_slack_ns,0.000653
koto_crd_spare,synth_cells,14716
koto_crd_spare,timed_endpoints,24574
koto_crd_spare,wire_length_um,947025
koto_lane,bench_lane_throughput_pct,98.7
koto_lane,bench_read_latency_cycles,6
koto_lane,bench_workload_end_ns,2466
koto_lane,bench_workload_start_ns,995
koto_lane,cell_area_um2,5888.02
koto_lane,core_area_um2,7790.36
koto_lane,die_area_um2,8176.32
koto_lane,excepted_endpoints,290
koto_lane,exceptions,15
koto_lane,hold_slack_ns,0.005787
koto_lane,max_delays_ns,1.00922
koto_lane,multicycles,-1
koto_lane,period_ns,0.70922
koto_lane,power_mw,10.5109
koto_lane,setup_slack_ns,0.014696
koto_lane,synth_cells,36790
koto_lane,timed_endpoints,27053
koto_lane,wire_length_um,191612
koto_lane_link,bench_lane_throughput_pct,98.7
koto_lane_link,bench_read_latency_cycles,6
koto_lane_link,bench_workload_end_ns,2466
koto_lane_link,bench_workload_start_ns,995
koto_lane_link,cell_area_um2,5970.09
koto_lane_link,core_area_um2,7790.36
koto_lane_link,die_area_um2,8176.32
koto_lane_link,excepted_endpoints,290
koto_lane_link,exceptions,15
koto_lane_link,hold_slack_ns,0.003747
koto_lane_link,max_delays_ns,1.00922
koto_lane_link,multicycles,-1
koto_lane_link,period_ns,0.70922
koto_lane_link,power_mw,10.6373
koto_lane_link,setup_slack_ns,0.014585
koto_lane_link,synth_cells,36182
koto_lane_link,timed_endpoints,27599
koto_lane_link,wire_length_um,192394
koto_lane_metal,bench_lane_throughput_pct,98.7
koto_lane_metal,bench_read_latency_cycles,6
koto_lane_metal,bench_workload_end_ns,2466
koto_lane_metal,bench_workload_start_ns,995
koto_lane_metal,cell_area_um2,5970.28
koto_lane_metal,core_area_um2,7790.36
koto_lane_metal,die_area_um2,8176.32
koto_lane_metal,excepted_endpoints,290
koto_lane_metal,exceptions,15
koto_lane_metal,hold_slack_ns,0.00514
koto_lane_metal,max_delays_ns,1.00922
koto_lane_metal,multicycles,-1
koto_lane_metal,period_ns,0.70922
koto_lane_metal,power_mw,10.3575
koto_lane_metal,setup_slack_ns,0.014697
koto_lane_metal,synth_cells,36823
koto_lane_metal,timed_endpoints,27059
koto_lane_metal,wire_length_um,197203
koto_lane_spare,bench_lane_throughput_pct,98.7
koto_lane_spare,bench_read_latency_cycles,6
koto_lane_spare,bench_workload_end_ns,2466
koto_lane_spare,bench_workload_start_ns,995
koto_lane_spare,cell_area_um2,5970.28
koto_lane_spare,core_area_um2,7790.36
koto_lane_spare,die_area_um2,8176.32
koto_lane_spare,excepted_endpoints,290
koto_lane_spare,exceptions,15
koto_lane_spare,hold_slack_ns,0.005141
koto_lane_spare,max_delays_ns,1.00922
koto_lane_spare,multicycles,-1
koto_lane_spare,period_ns,0.70922
koto_lane_spare,power_mw,10.3501
koto_lane_spare,setup_slack_ns,0.014697
koto_lane_spare,synth_cells,37040
koto_lane_spare,timed_endpoints,27053
koto_lane_spare,wire_length_um,196868
