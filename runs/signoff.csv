name,figure,value
merger,bench_feed_rate_permille,1000
merger,bench_inorder_latency_cycles,15
merger,bench_window_end_ns,22600
merger,bench_window_start_ns,1393
merger,cell_area_um2,17617.6
merger,core_area_um2,71327.7
merger,die_area_um2,72517.4
merger,excepted_endpoints,20070
merger,exceptions,8
merger,hold_slack_ns,0.000741
merger,max_delays_ns,0.94
merger,period_ns,0.941176
merger,power_mw,140.588
merger,setup_slack_ns,0.000577
merger,synth_cells,99982
merger,timed_endpoints,66821
merger,wire_length_um,1.26223e+06
