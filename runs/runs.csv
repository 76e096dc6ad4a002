run,commit,stage reached,setup WNS (ps),setup TNS (ps),hold WNS (ps),overflow,DRC count,cell area (um2),cells,record
synth_trial,b2ec182,synthesis,,,,,,,68545,trial_synthesis.rst
place_1,b2ec182,global placement,-230.4,-55913,not run,not run,not run,14522,81404,first_placement.rst
place_2,629b372,global placement,-307.3,-4965,not run,not run,not run,14280,78142,first_placement.rst
route_trial,629b372,detailed route,+18 (after global route repair),0,+10,0,805,not recorded,not recorded,first_placement.rst
place_3,bef56df,detailed placement,+3.9,0,not run,not run,not run,13624,73249,port_placement.rst
