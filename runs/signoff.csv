name,figure,value
zeravshan_rx,bench_cycles,29284
zeravshan_rx,bench_loop_latency_cycles,18
zeravshan_rx,bench_samples_per_cycle,1
zeravshan_rx,cell_area_um2,8728.27
zeravshan_rx,core_area_um2,20355.4
zeravshan_rx,die_area_um2,21640.8
zeravshan_rx,excepted_endpoints,596
zeravshan_rx,exceptions,9
zeravshan_rx,hold_slack_ns,0.014475
zeravshan_rx,max_delays_ns,1
zeravshan_rx,period_ns,1
zeravshan_rx,power_mw,21.264
zeravshan_rx,setup_slack_ns,0.015976
zeravshan_rx,standard_cell_power_mw,15.3631
zeravshan_rx,synth_cells,46752
zeravshan_rx,timed_endpoints,48820
zeravshan_rx,wire_length_um,355830
zeravshan_rx_eco1,bench_cycles,29274
zeravshan_rx_eco1,bench_loop_latency_cycles,18
zeravshan_rx_eco1,bench_samples_per_cycle,1
zeravshan_rx_eco1,cell_area_um2,8256.04
zeravshan_rx_eco1,core_area_um2,20355.4
zeravshan_rx_eco1,die_area_um2,21640.8
zeravshan_rx_eco1,excepted_endpoints,596
zeravshan_rx_eco1,exceptions,9
zeravshan_rx_eco1,hold_slack_ns,0.013265
zeravshan_rx_eco1,max_delays_ns,1
zeravshan_rx_eco1,period_ns,1
zeravshan_rx_eco1,power_mw,40.8716
zeravshan_rx_eco1,setup_slack_ns,0.024469
zeravshan_rx_eco1,synth_cells,48671
zeravshan_rx_eco1,timed_endpoints,47327
zeravshan_rx_eco1,wire_length_um,364501
zeravshan_rx_eco2,bench_cycles,29274
zeravshan_rx_eco2,bench_loop_latency_cycles,18
zeravshan_rx_eco2,bench_samples_per_cycle,1
zeravshan_rx_eco2,cell_area_um2,8271.9
zeravshan_rx_eco2,core_area_um2,20355.4
zeravshan_rx_eco2,die_area_um2,21640.8
zeravshan_rx_eco2,excepted_endpoints,596
zeravshan_rx_eco2,exceptions,9
zeravshan_rx_eco2,hold_slack_ns,0.013331
zeravshan_rx_eco2,max_delays_ns,1
zeravshan_rx_eco2,period_ns,1
zeravshan_rx_eco2,power_mw,40.8894
zeravshan_rx_eco2,setup_slack_ns,0.016997
zeravshan_rx_eco2,synth_cells,48375
zeravshan_rx_eco2,timed_endpoints,47327
zeravshan_rx_eco2,wire_length_um,366493
