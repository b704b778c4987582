run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,util_pct,notes
flow-first-synthesis,ca53e90,synth,,,,,,15413,52.0,TRACKER_ENTRIES 16: 105423 cells and 20116 flops; area counts every flop as its scan flop; utilization of the L at floorplan
flow-first-placement,ca53e90,place,-213.6,-10532.4,-10.7,,,,,TRACKER_ENTRIES 16; no repair after placement; SS setup and FF hold with ideal clocks
flow-first-synthesis,c4edd91,synth,,,,,,13565,52.0,TRACKER_ENTRIES 8: 91368 cells and 17941 flops; die 256.55 x 246.24 um
flow-first-placement,c4edd91,place,-248.9,-34031.5,-10.9,14.84% tiles (placer estimate),,14504,53.8,before the repair after detailed placement
flow-first-placement,c4edd91,place,-2.6,-2.6,-11.1,14.84% tiles (placer estimate),,14503,53.8,after repair_timing on the placement; 204 SLVT and 1202 RVT cells of 98376
flow-ci,c4edd91+,place,-1.3,-1.6,,,,,,CI variant from a clean build at 4 threads in 25.7 minutes to the early sign-off run; working tree had a local rbu_bank.sv change; early run failed only on scan port delays in func
timing-closure-1,ff316e6,place,-2.6,-2.6,-11.1,,,,,before repair -248.9 ps and -34.0 ns; worst paths from the bank's bypass select
timing-closure-2,b676913,place,-1.3,-1.6,-11.4,,,,,before repair -128 ps and -3.5 ns after the bank issue and bypass rework
