name,figure,value
okavango_mb,bench_burst_egress_beats_per_cycle,0.7901
okavango_mb,bench_cycles,6271
okavango_mb,bench_drain_cycles,88
okavango_mb,bench_egress_beats_per_cycle,1
okavango_mb,bench_max_open_runs,4
okavango_mb,bench_max_refill_cycles,2
okavango_mb,bench_oldest_long_egress_beats_per_cycle,0.5161
okavango_mb,bench_steady_64b_egress_beats_per_cycle,0.7299
okavango_mb,bench_steady_egress_beats_per_cycle,0.9075
okavango_mb,bench_steady_one_port_egress_beats_per_cycle,0.8545
okavango_mb,bench_steady_one_port_longest_win_run,24
okavango_mb,cell_area_um2,17831.8
okavango_mb,core_area_um2,45163
okavango_mb,die_area_um2,47057.2
okavango_mb,excepted_endpoints,6054
okavango_mb,exceptions,9
okavango_mb,hold_slack_ns,0.00726
okavango_mb,max_delays_ns,0.9
okavango_mb,period_ns,0.909
okavango_mb,power_mw,105.803
okavango_mb,setup_slack_ns,0.0412
okavango_mb,synth_cells,82184
okavango_mb,timed_endpoints,108573
okavango_mb,wire_length_um,1.00337e+06
