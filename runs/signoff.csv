name,figure,value
okavango_mb,bench_cycles,5829
okavango_mb,bench_drain_cycles,286
okavango_mb,bench_egress_beats_per_cycle,1
okavango_mb,bench_max_open_runs,4
okavango_mb,bench_max_refill_cycles,2
okavango_mb,bench_steady_64b_egress_beats_per_cycle,0.7221
okavango_mb,bench_steady_egress_beats_per_cycle,0.9309
okavango_mb,cell_area_um2,14695.6
okavango_mb,core_area_um2,39750.9
okavango_mb,die_area_um2,41529.4
okavango_mb,excepted_endpoints,4294
okavango_mb,exceptions,9
okavango_mb,hold_slack_ns,0.007257
okavango_mb,max_delays_ns,0.9
okavango_mb,period_ns,0.909
okavango_mb,power_mw,103.696
okavango_mb,setup_slack_ns,0.034816
okavango_mb,synth_cells,65437
okavango_mb,timed_endpoints,98681
okavango_mb,wire_length_um,769259
