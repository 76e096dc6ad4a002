name,figure,value
okavango_mb,bench_burst_egress_beats_per_cycle,0.9938
okavango_mb,bench_busy_burst_drops,0
okavango_mb,bench_cycles,6236
okavango_mb,bench_drain_cycles,88
okavango_mb,bench_e2_burst_drops,0
okavango_mb,bench_e2_burst_egress_beats_per_cycle,0.9948
okavango_mb,bench_e2_long_burst_drops,79
okavango_mb,bench_e2_long_burst_egress_beats_per_cycle,0.9953
okavango_mb,bench_egress_beats_per_cycle,1
okavango_mb,bench_max_open_runs,4
okavango_mb,bench_max_refill_cycles,2
okavango_mb,bench_oldest_long_egress_beats_per_cycle,1
okavango_mb,bench_overload_refusals_egress_beats_per_cycle,0.9988
okavango_mb,bench_steady_64b_egress_beats_per_cycle,1
okavango_mb,bench_steady_egress_beats_per_cycle,0.9971
okavango_mb,bench_steady_one_port_egress_beats_per_cycle,0.9735
okavango_mb,bench_steady_one_port_longest_win_run,30
okavango_mb,cell_area_um2,18072.4
okavango_mb,core_area_um2,46256.6
okavango_mb,die_area_um2,48173.3
okavango_mb,hold_slack_ns,0.005119
okavango_mb,period_ns,0.909
okavango_mb,power_mw,106.662
okavango_mb,setup_slack_ns,0.039937
okavango_mb,synth_cells,85404
okavango_mb,wire_length_um,1.00492e+06
