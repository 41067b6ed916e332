name,figure,value
txf_sc,bench_latency_cycles,138
txf_sc,bench_sc_line_gbps,128
txf_sc,bench_window_end_ns,21367.5
txf_sc,bench_window_start_ns,8683
txf_sc,cell_area_um2,1885.33
txf_sc,core_area_um2,5501.03
txf_sc,die_area_um2,5629.18
txf_sc,excepted_endpoints,0
txf_sc,exceptions,4
txf_sc,hold_slack_ns,0.012766
txf_sc,period_ns,1
txf_sc,power_mw,39.5597
txf_sc,setup_slack_ns,0.046617
txf_sc,synth_cells,10598
txf_sc,timed_endpoints,11082
txf_sc,wire_length_um,74060.2
