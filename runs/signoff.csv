name,figure,value
okavango_mb,bench_burst_egress_beats_per_cycle,1
okavango_mb,bench_busy_burst_drops,0
okavango_mb,bench_cycles,6293
okavango_mb,bench_drain_cycles,372
okavango_mb,bench_e2_burst_drops,0
okavango_mb,bench_e2_burst_egress_beats_per_cycle,1
okavango_mb,bench_e2_long_burst_drops,78
okavango_mb,bench_e2_long_burst_egress_beats_per_cycle,1
okavango_mb,bench_egress_beats_per_cycle,1
okavango_mb,bench_max_open_runs,4
okavango_mb,bench_max_refill_cycles,2
okavango_mb,bench_oldest_long_egress_beats_per_cycle,1
okavango_mb,bench_overload_refusals_egress_beats_per_cycle,1
okavango_mb,bench_overload_refusals_from_first_beat_egress_beats_per_cycle,1
okavango_mb,bench_steady_64b_egress_beats_per_cycle,1
okavango_mb,bench_steady_64b_from_first_beat_egress_beats_per_cycle,1
okavango_mb,bench_steady_egress_beats_per_cycle,1
okavango_mb,bench_steady_one_port_egress_beats_per_cycle,0.999
okavango_mb,bench_steady_one_port_from_first_beat_egress_beats_per_cycle,0.9818
okavango_mb,bench_steady_one_port_longest_win_run,24
okavango_mb,cell_area_um2,18712.4
okavango_mb,core_area_um2,45163
okavango_mb,die_area_um2,47057.2
okavango_mb,excepted_endpoints,6574
okavango_mb,exceptions,9
okavango_mb,hold_slack_ns,0.010252
okavango_mb,max_delays_ns,0.9
okavango_mb,period_ns,0.909
okavango_mb,power_mw,107.785
okavango_mb,setup_slack_ns,0.051358
okavango_mb,synth_cells,90614
okavango_mb,timed_endpoints,117159
okavango_mb,wire_length_um,1.13202e+06
