run,commit,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,cell area (um2),cells,record
synth_trial,b2ec182,synthesis,,,,,,,68545,trial_synthesis.rst
place_1,b2ec182,global placement,-230.4,-55913,not run,not run,not run,14522,81404,first_placement.rst
place_2,629b372,global placement,-307.3,-4965,not run,not run,not run,14280,78142,first_placement.rst
route_trial,629b372,detailed route,+18 (after global route repair),0,+10,0,805,not recorded,not recorded,first_placement.rst
place_3,bef56df,detailed placement,+3.9,0,not run,not run,not run,13624,73249,port_placement.rst
place_4,2aa066c,detailed placement,+35.8,0,not run,not run,not run,13607,73012,port_placement.rst
route_1,629b372,detailed route,+18.5 (after global route repair),0,+10.8,0,47,not recorded,not recorded,first_full_pass.rst
route_2,629b372,final,+27.2,0,+0.1,0,0,15581,90609,first_full_pass.rst
route_3,629b372,final,+17.4,0,+0.6,0,0,15769,92854,first_full_pass.rst
route_4,bef56df,final,+6.9,0,+7.5,0,0,15120,88078,first_full_pass.rst
route_7,bef56df,sign-off,+24.2 (sign-off SS),0,+6.4 (sign-off FF),0,0,14989,86549,first_full_pass.rst
signoff_1,54fab5f,sign-off,+24.2 (sign-off SS),0,+6.4 (sign-off FF),0,0,14989,86549,whole_signoff.rst
route_8,4ab6a9f with L0 = 352,sign-off slack only,+27.4 (sign-off SS),0,+7.2 (sign-off FF),0,0,not recorded,not recorded,whole_signoff.rst
route_9,route_8 with the egress move,final,not taken,not taken,not taken,0,0,not recorded,not recorded,whole_signoff.rst
route_10,4ab6a9f with the wider grid,sign-off ir only,+18.5 (flow),0,not taken,0,0,15002,86680,whole_signoff.rst
route_11,e723296,final,+31.8 (flow),0,not taken,0,0,15036,86889,whole_signoff.rst
route_12,c81b510 with L0 = 352 (four threads),sign-off slack only,+25.2 (sign-off SS),0,+7.3 (sign-off FF),0,0,14765,83697,whole_signoff.rst
route_13,c81b510,sign-off slack only,+34.8 (sign-off SS),0,+7.3 (sign-off FF),0,0,14696,83224,whole_signoff.rst
signoff_2,e723296,sign-off,+33.5 (sign-off SS),0,+7.7 (sign-off FF),0,0,15035,86889,whole_signoff.rst
signoff_3,c81b510,sign-off,+34.8 (sign-off SS),0,+7.3 (sign-off FF),0,0,14696,83224,whole_signoff.rst
place_14,3e76dbf,detailed placement,-197.2,-2516,not run,not run,not run,16189,89808,two_source_signoff.rst
place_15,3e76dbf with the walker length looked up a cycle ahead,detailed placement,-29.2,-103,not run,not run,not run,16310,91218,two_source_signoff.rst
signoff_4,d063476,sign-off,+28.1 (sign-off SS),0,+7.8 (sign-off FF),0,0,17758,104516,two_source_signoff.rst
signoff_5,26e9faa,sign-off,+41.2 (sign-off SS),0,+7.3 (sign-off FF),0,0,17832,105084,two_source_signoff.rst
signoff_6,c8f39b8,sign-off,+41.2 (sign-off SS),0,+7.3 (sign-off FF),0,0,17832,105084,release_1_0.rst
signoff_7,2987743,sign-off,+41.2 (sign-off SS),0,+7.3 (sign-off FF),0,0,17832,105084,repeat_run.rst
place_live_1,c7bf367,global placement,-65.0,-1115,not run,not run,not run,16903,93597,live_rate_signoff.rst
place_live_2,464e840,global placement,-13.1,-21,not run,not run,not run,16892,94215,live_rate_signoff.rst
signoff_8,8194026,sign-off (stopped),not taken,not taken,not taken,0,0,not taken,not taken,live_rate_signoff.rst
signoff_9,9c19c3d,sign-off,+39.9 (sign-off SS),0,+5.1 (sign-off FF),0,0,18072,105139,live_rate_signoff.rst
place_live_3,bfd164a,global placement,-75.6,-1564,not run,not run,not run,16891,94351,live_rate_signoff.rst
final_live_4,337607c,final (flow),+26.7 (flow),0,not taken,0,0,not taken,not taken,live_rate_signoff.rst
signoff_10,c8ebd1e,sign-off (stopped),+26.7 (flow),0,not taken,0,0,18180,106901,release_1_1.rst
hold_order_1,f28a223,final (flow),+23.1 (flow),0,not taken,0,0,17715,100692,release_1_1.rst
place_fix_0,616ffb9,global placement,-68.1,-1243,not run,not run,not run,not taken,not taken,release_1_1.rst
place_fix_1,38e2f98,global placement,-41.4,-798,not run,not run,not run,16837,93469,release_1_1.rst
signoff_11,cb6691c,sign-off,+42.0 (sign-off SS),0,+8.1 (sign-off FF),0,0,17909,102270,release_1_1.rst
sched_flow_1,ac82632,final (flow),+21.8 (flow),0,not taken,0,0,not taken,not taken,release_1_1.rst
signoff_12,d6a4a96,sign-off,+31.4 (sign-off SS),0,+9.5 (sign-off FF),0,0,17854,101419,release_1_1.rst
signoff_13,de04b4f,sign-off,+24.5 (sign-off SS),0,+9.6 (sign-off FF),0,0,17820,101016,stall_shedding.rst
eco_trial_1,de04b4f,ECO on signoff_13's layout (slack and electrical),+31.0 (sign-off SS),0,+9.6 (sign-off FF),0,0,not taken,not taken,eco_stage.rst
eco_trial_2,de04b4f,ECO on signoff_13's layout (slack and electrical),+53.3 (sign-off SS),0,+9.6 (sign-off FF),0,0,not taken,not taken,eco_stage.rst
signoff_14,0c90df5,sign-off,+53.3 (sign-off SS),0,+9.6 (sign-off FF),0,0,17815,100963,eco_stage.rst
signoff_15,695250c,ECO (stopped by its hold guard),not run,not run,not run,0,0,not run,not run,eco_stage.rst
signoff_16,bf2ef76,sign-off,+50.6 (sign-off SS),0,+10.5 (sign-off FF),0,0,17743,101180,eco_stage.rst
eco_whole_cone,36d9fb7,functional ECO with the whole cone (slack and electrical),-281.1 (sign-off SS),not taken,+10.5 (sign-off FF),not taken,not run,not taken,not taken,functional_eco.rst
eco_substitution_1,uncommitted (before b86a991),functional ECO by substitution (slack),-81.2 (sign-off SS),not taken,+10.2 (sign-off FF),not taken,not run,not taken,not taken,functional_eco.rst
signoff_17,b86a991,sign-off with the functional ECO,+45.0 (sign-off SS),0,+10.5 (sign-off FF),0,0,17750,101244,functional_eco.rst
rebuild_17,43deb46 (layout inputs of b86a991),functional ECO; sign-off parasitics only,not run,not run,not run,not taken,not taken,not taken,not taken,clock_schedule_by_sink.rst
trial_rtl13,6e68591 (RTL of a5150c7),GDS; sign-off slack and electrical,+51.6 (sign-off SS),0,+5.2 (sign-off FF),not taken,not run,not taken,not taken,one_layout.rst
clock_layers_1,uncommitted (before aa41223),GDS; sign-off slack and electrical,+52.5 (sign-off SS),0,+9.6 (sign-off FF),not taken,not run,not taken,not taken,one_layout.rst
max_skew_1,uncommitted (aa41223 with a skew bound),GDS; sign-off slack and electrical,+51.5 (sign-off SS),0,+9.6 (sign-off FF),not taken,not run,not taken,not taken,one_layout.rst
merge_schedule_1,uncommitted (before 33bccd6),GDS; sign-off slack and electrical,+50.0 (sign-off SS),0,+9.9 (sign-off FF),not taken,not run,not taken,not taken,one_layout.rst
trial_integrated,5cfb546,GDS; sign-off slack and electrical,+53.7 (sign-off SS),0,+9.2 (sign-off FF),not taken,not run,not taken,not taken,one_layout.rst
signoff_18,33bccd6,sign-off (stopped after nine checks),not run,not run,not run,not taken,not run,not taken,not taken,one_layout.rst
signoff_19,282dd84,sign-off of the new layout,+50.6 (sign-off SS),0,+9.3 (sign-off FF),0,0,18196,104002,one_layout.rst
flow_lookahead,35a9599,GDS; flow final report,+45.3 (flow),0,not taken,not taken,0,not taken,not taken,drain_below_rate.rst
signoff_20,a381efa,sign-off (stopped in the flow),not run,not run,not run,not taken,not run,not taken,not taken,drain_below_rate.rst
signoff_21,69f8647,sign-off of the new layout,+50.8 (sign-off SS),0,+9.8 (sign-off FF),not taken,0,18825,107494,drain_below_rate.rst
signoff_22,4011c08,sign-off (stopped at the floorplan check),not run,not run,not run,not run,not run,not run,not run,copy_slots.rst
signoff_23,f5b4b1f,sign-off (stopped after nine checks),not taken,not taken,not taken,not taken,not run,not taken,not taken,copy_slots.rst
signoff_24,53900e0,sign-off of the new layout,+47.6 (sign-off SS),0,+8.5 (sign-off FF),not taken,0,18713,106619,copy_slots.rst
clock_taps,53900e0 and a scratch post_cts.tcl,GDS; sign-off timing and check-clocks,+51.1 (sign-off SS),0,+10.0 (sign-off FF),not taken,not run,not taken,not taken,copy_slots.rst
signoff_25,5d7cf60,sign-off of the new layout (faults failed),+48.0 (sign-off SS),0,+10.7 (sign-off FF),not taken,0,18668,105341,copy_slots.rst
signoff_26,250ae38,sign-off of the RTL change (clock schedule missed),+51.1 (sign-off SS),0,+8.8 (sign-off FF),not taken,0,18736,107930,yield_room.rst
clock_lead,5d7cf60 and 250ae38 with the post_cts.tcl of ea1a886,GDS; sign-off parasitics and check-clocks,+54.5 (sign-off SS; 5d7cf60 placement),0,+9.5 (sign-off FF),not taken,not run,not taken,not taken,yield_room.rst
signoff_27,ea1a886,sign-off of the new layout,+51.4 (sign-off SS),0,+10.3 (sign-off FF),not taken,0,18712,107235,yield_room.rst
signoff_28,e61e86c,sign-off stopped after electrical failed (slew on one net),+47.8 (sign-off SS),0,+9.1 (sign-off FF),not taken,not run,not taken,not taken,bank_pairs.rst
signoff_29,bda32ea,SIGNOFF OPEN; check-clocks 3 misses (not taken),+51.6 (sign-off SS),0,+10.1 (sign-off FF),not taken,0,not taken,not taken,bank_pairs.rst
