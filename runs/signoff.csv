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
