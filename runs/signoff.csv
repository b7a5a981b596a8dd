name,figure,value
d2d_link,bench_ack_loop_cycles,10
d2d_link,bench_rx_flits_per_cycle,1
d2d_link,bench_tx_flits_per_cycle,1
d2d_link,cell_area_um2,4650.22
d2d_link,core_area_um2,14785.6
d2d_link,die_area_um2,15327
d2d_link,excepted_endpoints,0
d2d_link,exceptions,4
d2d_link,hold_slack_ns,0.00101
d2d_link,period_ns,0.889
d2d_link,power_mw,85.8397
d2d_link,setup_slack_ns,0.001008
d2d_link,synth_cells,22868
d2d_link,timed_endpoints,27178
d2d_link,wire_length_um,199928
d2d_link_eco,bench_ack_loop_cycles,10
d2d_link_eco,bench_rx_flits_per_cycle,1
d2d_link_eco,bench_tx_flits_per_cycle,1
d2d_link_eco,bench_w_path_cycles,10
d2d_link_eco,cell_area_um2,4941.09
d2d_link_eco,core_area_um2,14785.6
d2d_link_eco,die_area_um2,15327
d2d_link_eco,excepted_endpoints,0
d2d_link_eco,exceptions,4
d2d_link_eco,hold_slack_ns,0.001844
d2d_link_eco,period_ns,0.889
d2d_link_eco,power_mw,87.3222
d2d_link_eco,setup_slack_ns,0.003679
d2d_link_eco,synth_cells,24046
d2d_link_eco,timed_endpoints,27858
d2d_link_eco,wire_length_um,234289
d2d_top,bench_rx_flits_per_cycle,1
d2d_top,bench_tx_flits_per_cycle,1
d2d_top,cell_area_um2,2875.91
d2d_top,core_area_um2,144216
d2d_top,die_area_um2,146713
d2d_top,excepted_endpoints,248
d2d_top,exceptions,10
d2d_top,hold_slack_ns,0.003259
d2d_top,max_delays_ns,0.889
d2d_top,period_ns,0.889
d2d_top,power_mw,695.65
d2d_top,setup_slack_ns,0.010519
d2d_top,synth_cells,13147
d2d_top,timed_endpoints,26422
d2d_top,wire_length_um,235230
d2d_top_eco,bench_rx_flits_per_cycle,1
d2d_top_eco,bench_tx_flits_per_cycle,1
d2d_top_eco,cell_area_um2,2875.91
d2d_top_eco,core_area_um2,144216
d2d_top_eco,die_area_um2,146713
d2d_top_eco,excepted_endpoints,248
d2d_top_eco,exceptions,10
d2d_top_eco,hold_slack_ns,0.002449
d2d_top_eco,max_delays_ns,0.889
d2d_top_eco,period_ns,0.889
d2d_top_eco,power_mw,707.516
d2d_top_eco,setup_slack_ns,0.010519
d2d_top_eco,synth_cells,13147
d2d_top_eco,timed_endpoints,26422
d2d_top_eco,wire_length_um,235230
