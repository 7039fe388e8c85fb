name,figure,value
organetto_tq,bench_commit_crossing_ns,1770
organetto_tq,bench_cycles,7898
organetto_tq,bench_latency_cycles,97
organetto_tq,bench_reset_to_ready_cycles,2118
organetto_tq,bench_samples_per_cycle,8
organetto_tq,cell_area_um2,25700.7
organetto_tq,core_area_um2,49386
organetto_tq,core_aspect,0.5
organetto_tq,die_area_um2,51441.2
organetto_tq,excepted_endpoints,2076
organetto_tq,exceptions,15
organetto_tq,hold_slack_ns,0.008939
organetto_tq,max_delays_ns,10.709
organetto_tq,period_ns,0.709
organetto_tq,power_mw,184.855
organetto_tq,setup_slack_ns,0.012939
organetto_tq,synth_cells,143013
organetto_tq,throughput_gsample_per_s,11.2835
organetto_tq,timed_endpoints,143950
organetto_tq,wire_length_um,928619
organetto_tq_1p6ghz,bench_commit_crossing_ns,1510
organetto_tq_1p6ghz,bench_cycles,7914
organetto_tq_1p6ghz,bench_latency_cycles,102
organetto_tq_1p6ghz,bench_reset_to_ready_cycles,2118
organetto_tq_1p6ghz,bench_samples_per_cycle,8
organetto_tq_1p6ghz,cell_area_um2,29152
organetto_tq_1p6ghz,core_area_um2,53719.9
organetto_tq_1p6ghz,core_aspect,0.5
organetto_tq_1p6ghz,die_area_um2,55862.5
organetto_tq_1p6ghz,excepted_endpoints,2116
organetto_tq_1p6ghz,exceptions,15
organetto_tq_1p6ghz,hold_slack_ns,0.001274
organetto_tq_1p6ghz,max_delays_ns,10.625
organetto_tq_1p6ghz,period_ns,0.625
organetto_tq_1p6ghz,power_mw,223.093
organetto_tq_1p6ghz,setup_slack_ns,0.00573
organetto_tq_1p6ghz,synth_cells,158017
organetto_tq_1p6ghz,throughput_gsample_per_s,12.8
organetto_tq_1p6ghz,timed_endpoints,174072
organetto_tq_1p6ghz,wire_length_um,1.01362e+06
organetto_tq_2p1,bench_commit_crossing_ns,1510
organetto_tq_2p1,bench_cycles,7914
organetto_tq_2p1,bench_latency_cycles,102
organetto_tq_2p1,bench_reset_to_ready_cycles,2118
organetto_tq_2p1,bench_samples_per_cycle,8
organetto_tq_2p1,cell_area_um2,29431.3
organetto_tq_2p1,core_area_um2,53719.9
organetto_tq_2p1,core_aspect,0.5
organetto_tq_2p1,die_area_um2,55862.5
organetto_tq_2p1,excepted_endpoints,2116
organetto_tq_2p1,exceptions,15
organetto_tq_2p1,hold_slack_ns,0.000691
organetto_tq_2p1,max_delays_ns,10.625
organetto_tq_2p1,period_ns,0.625
organetto_tq_2p1,power_mw,223.61
organetto_tq_2p1,setup_slack_ns,0.008135
organetto_tq_2p1,synth_cells,158017
organetto_tq_2p1,throughput_gsample_per_s,12.8
organetto_tq_2p1,timed_endpoints,174072
organetto_tq_2p1,wire_length_um,1.01819e+06
organetto_tq_2p2,bench_commit_crossing_ns,1510
organetto_tq_2p2,bench_cycles,7914
organetto_tq_2p2,bench_latency_cycles,102
organetto_tq_2p2,bench_reset_to_ready_cycles,2118
organetto_tq_2p2,bench_samples_per_cycle,8
organetto_tq_2p2,cell_area_um2,29431.3
organetto_tq_2p2,core_area_um2,53719.9
organetto_tq_2p2,core_aspect,0.5
organetto_tq_2p2,die_area_um2,55862.5
organetto_tq_2p2,excepted_endpoints,2116
organetto_tq_2p2,exceptions,15
organetto_tq_2p2,hold_slack_ns,0.000682
organetto_tq_2p2,max_delays_ns,10.625
organetto_tq_2p2,period_ns,0.625
organetto_tq_2p2,power_mw,223.612
organetto_tq_2p2,setup_slack_ns,0.00791
organetto_tq_2p2,synth_cells,158001
organetto_tq_2p2,throughput_gsample_per_s,12.8
organetto_tq_2p2,timed_endpoints,174076
organetto_tq_2p2,wire_length_um,1.01878e+06
organetto_tq_eco,bench_commit_crossing_ns,1770
organetto_tq_eco,bench_cycles,7898
organetto_tq_eco,bench_latency_cycles,97
organetto_tq_eco,bench_reset_to_ready_cycles,2118
organetto_tq_eco,bench_samples_per_cycle,8
organetto_tq_eco,cell_area_um2,25788.7
organetto_tq_eco,core_area_um2,49386
organetto_tq_eco,core_aspect,0.5
organetto_tq_eco,die_area_um2,51441.2
organetto_tq_eco,excepted_endpoints,2096
organetto_tq_eco,exceptions,15
organetto_tq_eco,hold_slack_ns,0.00581
organetto_tq_eco,max_delays_ns,10.709
organetto_tq_eco,period_ns,0.709
organetto_tq_eco,power_mw,185.403
organetto_tq_eco,setup_slack_ns,0.008701
organetto_tq_eco,synth_cells,144967
organetto_tq_eco,throughput_gsample_per_s,11.2835
organetto_tq_eco,timed_endpoints,144650
organetto_tq_eco,wire_length_um,948614
