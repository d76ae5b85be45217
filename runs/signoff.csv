name,figure,value
ppc_rx,bench_block_cycles,49530
ppc_rx,bench_tready_low_cycles,34129
ppc_rx,cell_area_um2,2.00452e+06
ppc_rx,core_area_um2,6.57587e+06
ppc_rx,die_area_um2,6.61979e+06
ppc_rx,excepted_endpoints,14672
ppc_rx,exceptions,13
ppc_rx,hold_slack_ns,0.076411
ppc_rx,max_delays_ns,47.843
ppc_rx,period_ns,7.843
ppc_rx,power_mw,151.894
ppc_rx,setup_slack_ns,0.579478
ppc_rx,synth_cells,98798
ppc_rx,timed_endpoints,111359
ppc_rx,wire_length_um,6.92414e+06
ppc_rx_11,bench_block_cycles,49530
ppc_rx_11,bench_tready_low_cycles,34129
ppc_rx_11,cell_area_um2,2.00452e+06
ppc_rx_11,core_area_um2,6.57587e+06
ppc_rx_11,die_area_um2,6.61979e+06
ppc_rx_11,excepted_endpoints,14672
ppc_rx_11,exceptions,13
ppc_rx_11,hold_slack_ns,0.076411
ppc_rx_11,max_delays_ns,47.843
ppc_rx_11,period_ns,7.843
ppc_rx_11,power_mw,151.889
ppc_rx_11,setup_slack_ns,0.578704
ppc_rx_11,synth_cells,98798
ppc_rx_11,timed_endpoints,111359
ppc_rx_11,wire_length_um,6.9271e+06
ppc_rx_12,bench_block_cycles,49530
ppc_rx_12,bench_tready_low_cycles,34129
ppc_rx_12,cell_area_um2,1.95282e+06
ppc_rx_12,core_area_um2,6.57587e+06
ppc_rx_12,die_area_um2,6.61979e+06
ppc_rx_12,excepted_endpoints,14672
ppc_rx_12,exceptions,13
ppc_rx_12,hold_slack_ns,0.076181
ppc_rx_12,max_delays_ns,47.843
ppc_rx_12,period_ns,7.843
ppc_rx_12,power_mw,154.896
ppc_rx_12,setup_slack_ns,0.75319
ppc_rx_12,synth_cells,98798
ppc_rx_12,timed_endpoints,111818
ppc_rx_12,wire_length_um,7.00252e+06
ppc_rx_13,bench_block_cycles,49530
ppc_rx_13,bench_tready_low_cycles,34129
ppc_rx_13,cell_area_um2,1.94944e+06
ppc_rx_13,core_area_um2,6.57587e+06
ppc_rx_13,die_area_um2,6.61979e+06
ppc_rx_13,excepted_endpoints,14678
ppc_rx_13,exceptions,13
ppc_rx_13,hold_slack_ns,0.07649
ppc_rx_13,max_delays_ns,47.843
ppc_rx_13,period_ns,7.843
ppc_rx_13,power_mw,151.962
ppc_rx_13,setup_slack_ns,0.416375
ppc_rx_13,synth_cells,98798
ppc_rx_13,timed_endpoints,111821
ppc_rx_13,wire_length_um,6.97807e+06
ppc_rx_14,bench_block_cycles,49530
ppc_rx_14,bench_tready_low_cycles,34129
ppc_rx_14,cell_area_um2,1.9448e+06
ppc_rx_14,core_area_um2,6.57587e+06
ppc_rx_14,die_area_um2,6.61979e+06
ppc_rx_14,excepted_endpoints,14676
ppc_rx_14,exceptions,13
ppc_rx_14,hold_slack_ns,0.081445
ppc_rx_14,max_delays_ns,47.843
ppc_rx_14,period_ns,7.843
ppc_rx_14,power_mw,149.704
ppc_rx_14,setup_slack_ns,0.483917
ppc_rx_14,synth_cells,98947
ppc_rx_14,timed_endpoints,111827
ppc_rx_14,wire_length_um,6.94251e+06
ppc_rx_cold,bench_block_cycles,49530
ppc_rx_cold,bench_tready_low_cycles,34129
ppc_rx_cold,cell_area_um2,2.00824e+06
ppc_rx_cold,core_area_um2,6.57587e+06
ppc_rx_cold,die_area_um2,6.61979e+06
ppc_rx_cold,eco_cells,710
ppc_rx_cold,excepted_endpoints,14672
ppc_rx_cold,exceptions,13
ppc_rx_cold,hold_slack_ns,0.056412
ppc_rx_cold,max_delays_ns,47.843
ppc_rx_cold,period_ns,7.843
ppc_rx_cold,power_mw,151.929
ppc_rx_cold,setup_slack_ns,0.356658
ppc_rx_cold,synth_cells,98798
ppc_rx_cold,timed_endpoints,111359
ppc_rx_cold,wire_length_um,6.91942e+06
ppc_rx_cold_11,bench_block_cycles,49530
ppc_rx_cold_11,bench_tready_low_cycles,34129
ppc_rx_cold_11,cell_area_um2,2.00825e+06
ppc_rx_cold_11,core_area_um2,6.57587e+06
ppc_rx_cold_11,die_area_um2,6.61979e+06
ppc_rx_cold_11,eco_cells,726
ppc_rx_cold_11,excepted_endpoints,14672
ppc_rx_cold_11,exceptions,13
ppc_rx_cold_11,hold_slack_ns,0.056412
ppc_rx_cold_11,max_delays_ns,47.843
ppc_rx_cold_11,period_ns,7.843
ppc_rx_cold_11,power_mw,151.873
ppc_rx_cold_11,setup_slack_ns,0.34701
ppc_rx_cold_11,synth_cells,98798
ppc_rx_cold_11,timed_endpoints,111359
ppc_rx_cold_11,wire_length_um,6.91558e+06
ppc_rx_cold_12,bench_block_cycles,49530
ppc_rx_cold_12,bench_tready_low_cycles,34129
ppc_rx_cold_12,cell_area_um2,1.95731e+06
ppc_rx_cold_12,core_area_um2,6.57587e+06
ppc_rx_cold_12,die_area_um2,6.61979e+06
ppc_rx_cold_12,eco_cells,818
ppc_rx_cold_12,excepted_endpoints,14672
ppc_rx_cold_12,exceptions,13
ppc_rx_cold_12,hold_slack_ns,0.056204
ppc_rx_cold_12,max_delays_ns,47.843
ppc_rx_cold_12,period_ns,7.843
ppc_rx_cold_12,power_mw,154.911
ppc_rx_cold_12,setup_slack_ns,0.750298
ppc_rx_cold_12,synth_cells,98798
ppc_rx_cold_12,timed_endpoints,111818
ppc_rx_cold_12,wire_length_um,7.00527e+06
ppc_rx_cold_13,bench_block_cycles,49530
ppc_rx_cold_13,bench_tready_low_cycles,34129
ppc_rx_cold_13,cell_area_um2,1.95606e+06
ppc_rx_cold_13,core_area_um2,6.57587e+06
ppc_rx_cold_13,die_area_um2,6.61979e+06
ppc_rx_cold_13,eco_cells,1107
ppc_rx_cold_13,excepted_endpoints,14678
ppc_rx_cold_13,exceptions,13
ppc_rx_cold_13,hold_slack_ns,0.06875
ppc_rx_cold_13,max_delays_ns,47.843
ppc_rx_cold_13,period_ns,7.843
ppc_rx_cold_13,power_mw,151.988
ppc_rx_cold_13,setup_slack_ns,0.416423
ppc_rx_cold_13,synth_cells,98798
ppc_rx_cold_13,timed_endpoints,111821
ppc_rx_cold_13,wire_length_um,6.97713e+06
ppc_rx_cold_14,bench_block_cycles,49530
ppc_rx_cold_14,bench_tready_low_cycles,34129
ppc_rx_cold_14,cell_area_um2,1.94931e+06
ppc_rx_cold_14,core_area_um2,6.57587e+06
ppc_rx_cold_14,die_area_um2,6.61979e+06
ppc_rx_cold_14,excepted_endpoints,14676
ppc_rx_cold_14,exceptions,13
ppc_rx_cold_14,hold_slack_ns,0.065857
ppc_rx_cold_14,max_delays_ns,47.843
ppc_rx_cold_14,period_ns,7.843
ppc_rx_cold_14,power_mw,149.741
ppc_rx_cold_14,setup_slack_ns,0.48213
ppc_rx_cold_14,synth_cells,98947
ppc_rx_cold_14,timed_endpoints,111827
ppc_rx_cold_14,wire_length_um,6.94742e+06
ppc_rx_cold_14,eco_cells,787
