name,figure,value
ltr_cluster,bench_eye_read_cycles,2048
ltr_cluster,bench_rx_bits_per_cycle,1024
ltr_cluster,bench_rx_latency_cycles,6
ltr_cluster,bench_tx_bits_per_cycle,1024
ltr_cluster,bench_tx_latency_cycles,3
ltr_cluster,cell_area_um2,3661.5
ltr_cluster,core_area_um2,6415.64
ltr_cluster,die_area_um2,6837.29
ltr_cluster,excepted_endpoints,624
ltr_cluster,exceptions,15
ltr_cluster,hold_slack_ns,0.007149
ltr_cluster,max_delays_ns,6
ltr_cluster,period_ns,1
ltr_cluster,power_mw,12.4048
ltr_cluster,setup_slack_ns,0.059459
ltr_cluster,synth_cells,18155
ltr_cluster,timed_endpoints,22578
ltr_cluster,wire_length_um,173593
ltr_cluster-1000,bench_eye_read_cycles,2048
ltr_cluster-1000,bench_rx_bits_per_cycle,1024
ltr_cluster-1000,bench_rx_latency_cycles,6
ltr_cluster-1000,bench_tx_bits_per_cycle,1024
ltr_cluster-1000,bench_tx_latency_cycles,3
ltr_cluster-1000,cell_area_um2,3696.64
ltr_cluster-1000,core_area_um2,6415.64
ltr_cluster-1000,die_area_um2,6837.29
ltr_cluster-1000,excepted_endpoints,624
ltr_cluster-1000,exceptions,15
ltr_cluster-1000,hold_slack_ns,0.005091
ltr_cluster-1000,max_delays_ns,6
ltr_cluster-1000,period_ns,1
ltr_cluster-1000,power_mw,12.3433
ltr_cluster-1000,setup_slack_ns,0.084776
ltr_cluster-1000,synth_cells,17940
ltr_cluster-1000,timed_endpoints,22582
ltr_cluster-1000,wire_length_um,169697
ltr_cluster-1100,bench_eye_read_cycles,2048
ltr_cluster-1100,bench_rx_bits_per_cycle,1024
ltr_cluster-1100,bench_rx_latency_cycles,6
ltr_cluster-1100,bench_tx_bits_per_cycle,1024
ltr_cluster-1100,bench_tx_latency_cycles,3
ltr_cluster-1100,cell_area_um2,3696.64
ltr_cluster-1100,core_area_um2,6415.64
ltr_cluster-1100,die_area_um2,6837.29
ltr_cluster-1100,excepted_endpoints,624
ltr_cluster-1100,exceptions,15
ltr_cluster-1100,hold_slack_ns,0.005091
ltr_cluster-1100,max_delays_ns,5.909
ltr_cluster-1100,period_ns,0.909
ltr_cluster-1100,power_mw,13.5118
ltr_cluster-1100,setup_slack_ns,0.030053
ltr_cluster-1100,synth_cells,17940
ltr_cluster-1100,timed_endpoints,22582
ltr_cluster-1100,wire_length_um,169697
ltr_top,bench_eye_read_cycles,2048
ltr_top,bench_rx_bits_per_cycle,1024
ltr_top,bench_rx_latency_cycles,6
ltr_top,bench_tx_bits_per_cycle,1024
ltr_top,bench_tx_latency_cycles,3
ltr_top,cell_area_um2,3587.19
ltr_top,core_area_um2,102236
ltr_top,die_area_um2,103972
ltr_top,excepted_endpoints,344
ltr_top,exceptions,25
ltr_top,hold_slack_ns,0.008212
ltr_top,max_delays_ns,6
ltr_top,period_ns,1
ltr_top,power_mw,84.8173
ltr_top,setup_slack_ns,0.006148
ltr_top,synth_cells,17675
ltr_top,timed_endpoints,26014
ltr_top,wire_length_um,743927
ltr_top-1000,bench_eye_read_cycles,2048
ltr_top-1000,bench_rx_bits_per_cycle,1024
ltr_top-1000,bench_rx_latency_cycles,6
ltr_top-1000,bench_tx_bits_per_cycle,1024
ltr_top-1000,bench_tx_latency_cycles,3
ltr_top-1000,cell_area_um2,3672.82
ltr_top-1000,core_area_um2,102236
ltr_top-1000,die_area_um2,103972
ltr_top-1000,excepted_endpoints,344
ltr_top-1000,exceptions,25
ltr_top-1000,hold_slack_ns,0.004932
ltr_top-1000,max_delays_ns,6
ltr_top-1000,period_ns,1
ltr_top-1000,power_mw,85.0565
ltr_top-1000,setup_slack_ns,0.100524
ltr_top-1000,synth_cells,17374
ltr_top-1000,timed_endpoints,26746
ltr_top-1000,wire_length_um,737914
ltr_top-1100,bench_eye_read_cycles,2048
ltr_top-1100,bench_rx_bits_per_cycle,1024
ltr_top-1100,bench_rx_latency_cycles,6
ltr_top-1100,bench_tx_bits_per_cycle,1024
ltr_top-1100,bench_tx_latency_cycles,3
ltr_top-1100,cell_area_um2,3672.82
ltr_top-1100,core_area_um2,102236
ltr_top-1100,die_area_um2,103972
ltr_top-1100,excepted_endpoints,344
ltr_top-1100,exceptions,25
ltr_top-1100,hold_slack_ns,0.004932
ltr_top-1100,max_delays_ns,5.909
ltr_top-1100,period_ns,0.909
ltr_top-1100,power_mw,90.7469
ltr_top-1100,setup_slack_ns,0.009524
ltr_top-1100,synth_cells,17374
ltr_top-1100,timed_endpoints,26746
ltr_top-1100,wire_length_um,737914
ltr_top_eco,bench_eye_read_cycles,2048
ltr_top_eco,bench_rx_bits_per_cycle,1024
ltr_top_eco,bench_rx_latency_cycles,6
ltr_top_eco,bench_tx_bits_per_cycle,1024
ltr_top_eco,bench_tx_latency_cycles,3
ltr_top_eco,cell_area_um2,3587.19
ltr_top_eco,core_area_um2,102236
ltr_top_eco,die_area_um2,103972
ltr_top_eco,excepted_endpoints,344
ltr_top_eco,exceptions,25
ltr_top_eco,hold_slack_ns,0.008132
ltr_top_eco,max_delays_ns,6
ltr_top_eco,period_ns,1
ltr_top_eco,power_mw,84.8173
ltr_top_eco,setup_slack_ns,0.005959
ltr_top_eco,synth_cells,17644
ltr_top_eco,timed_endpoints,26014
ltr_top_eco,wire_length_um,744182
ltr_top_eco-1000,bench_eye_read_cycles,2048
ltr_top_eco-1000,bench_rx_bits_per_cycle,1024
ltr_top_eco-1000,bench_rx_latency_cycles,6
ltr_top_eco-1000,bench_tx_bits_per_cycle,1024
ltr_top_eco-1000,bench_tx_latency_cycles,3
ltr_top_eco-1000,cell_area_um2,3672.82
ltr_top_eco-1000,core_area_um2,102236
ltr_top_eco-1000,die_area_um2,103972
ltr_top_eco-1000,excepted_endpoints,344
ltr_top_eco-1000,exceptions,25
ltr_top_eco-1000,hold_slack_ns,0.00493
ltr_top_eco-1000,max_delays_ns,6
ltr_top_eco-1000,period_ns,1
ltr_top_eco-1000,power_mw,85.0566
ltr_top_eco-1000,setup_slack_ns,0.100526
ltr_top_eco-1000,synth_cells,17676
ltr_top_eco-1000,timed_endpoints,26746
ltr_top_eco-1000,wire_length_um,738101
ltr_top_eco-1100,bench_eye_read_cycles,2048
ltr_top_eco-1100,bench_rx_bits_per_cycle,1024
ltr_top_eco-1100,bench_rx_latency_cycles,6
ltr_top_eco-1100,bench_tx_bits_per_cycle,1024
ltr_top_eco-1100,bench_tx_latency_cycles,3
ltr_top_eco-1100,cell_area_um2,3672.82
ltr_top_eco-1100,core_area_um2,102236
ltr_top_eco-1100,die_area_um2,103972
ltr_top_eco-1100,excepted_endpoints,344
ltr_top_eco-1100,exceptions,25
ltr_top_eco-1100,hold_slack_ns,0.00493
ltr_top_eco-1100,max_delays_ns,5.909
ltr_top_eco-1100,period_ns,0.909
ltr_top_eco-1100,power_mw,90.747
ltr_top_eco-1100,setup_slack_ns,0.009526
ltr_top_eco-1100,synth_cells,17676
ltr_top_eco-1100,timed_endpoints,26746
ltr_top_eco-1100,wire_length_um,738101
