name,figure,value
txf_sc,bench_latency_cycles,138
txf_sc,bench_sc_line_gbps,128
txf_sc,bench_window_end_ns,21371.5
txf_sc,bench_window_start_ns,8687
txf_sc,cell_area_um2,1865.73
txf_sc,core_area_um2,6072.96
txf_sc,die_area_um2,6205.79
txf_sc,excepted_endpoints,0
txf_sc,exceptions,4
txf_sc,hold_slack_ns,0.009211
txf_sc,period_ns,1
txf_sc,power_mw,40.2495
txf_sc,setup_slack_ns,0.045395
txf_sc,synth_cells,10598
txf_sc,timed_endpoints,11082
txf_sc,wire_length_um,78929.8
txf_sc_eco,bench_latency_cycles,138
txf_sc_eco,bench_sc_line_gbps,128
txf_sc_eco,bench_window_end_ns,21371.5
txf_sc_eco,bench_window_start_ns,8687
txf_sc_eco,cell_area_um2,1905.81
txf_sc_eco,core_area_um2,6072.96
txf_sc_eco,die_area_um2,6205.79
txf_sc_eco,excepted_endpoints,0
txf_sc_eco,exceptions,4
txf_sc_eco,hold_slack_ns,0.009843
txf_sc_eco,period_ns,1
txf_sc_eco,power_mw,40.3074
txf_sc_eco,setup_slack_ns,0.038073
txf_sc_eco,synth_cells,10673
txf_sc_eco,timed_endpoints,11082
txf_sc_eco,wire_length_um,84525.7
txf_top,bench_latency_cycles,138
txf_top,bench_sc_line_gbps,128
txf_top,bench_window_end_ns,21371.5
txf_top,bench_window_start_ns,8687
txf_top,cell_area_um2,5548.17
txf_top,core_area_um2,81210.3
txf_top,die_area_um2,82726.9
txf_top,excepted_endpoints,582
txf_top,exceptions,12
txf_top,hold_slack_ns,0.010149
txf_top,latency_spread_cycles,0
txf_top,max_delays_ns,1
txf_top,period_ns,1
txf_top,power_mw,353.489
txf_top,setup_slack_ns,0.00623
txf_top,synth_cells,18150
txf_top,timed_endpoints,29078
txf_top,wire_length_um,817510
txf_top_eco,bench_latency_cycles,138
txf_top_eco,bench_sc_line_gbps,128
txf_top_eco,bench_window_end_ns,21371.5
txf_top_eco,bench_window_start_ns,8687
txf_top_eco,cell_area_um2,5548.17
txf_top_eco,core_area_um2,81210.3
txf_top_eco,die_area_um2,82726.9
txf_top_eco,excepted_endpoints,582
txf_top_eco,exceptions,12
txf_top_eco,hold_slack_ns,0.010149
txf_top_eco,latency_spread_cycles,0
txf_top_eco,max_delays_ns,1
txf_top_eco,period_ns,1
txf_top_eco,power_mw,353.953
txf_top_eco,setup_slack_ns,0.006225
txf_top_eco,synth_cells,18150
txf_top_eco,timed_endpoints,29078
txf_top_eco,wire_length_um,817510
