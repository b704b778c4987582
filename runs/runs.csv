run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,util_pct,notes
flow-first-synthesis,ca53e90,synth,,,,,,15413,52.0,TRACKER_ENTRIES 16: 105423 cells and 20116 flops; area counts every flop as its scan flop; utilization of the L at floorplan
flow-first-placement,ca53e90,place,-213.6,-10532.4,-10.7,,,,,TRACKER_ENTRIES 16; no repair after placement; SS setup and FF hold with ideal clocks
flow-first-synthesis,c4edd91,synth,,,,,,13565,52.0,TRACKER_ENTRIES 8: 91368 cells and 17941 flops; die 256.55 x 246.24 um
flow-first-placement,c4edd91,place,-248.9,-34031.5,-10.9,14.84% tiles (placer estimate),,14504,53.8,before the repair after detailed placement
flow-first-placement,c4edd91,place,-2.6,-2.6,-11.1,14.84% tiles (placer estimate),,14503,53.8,after repair_timing on the placement; 204 SLVT and 1202 RVT cells of 98376
flow-ci,c4edd91+,place,-1.3,-1.6,,,,,,CI variant from a clean build at 4 threads in 25.7 minutes to the early sign-off run; working tree had a local rbu_bank.sv change; early run failed only on scan port delays in func
timing-closure-1,ff316e6,place,-2.6,-2.6,-11.1,,,,,before repair -248.9 ps and -34.0 ns; worst paths from the bank's bypass select
timing-closure-2,b676913,place,-1.3,-1.6,-11.4,,,,,before repair -128 ps and -3.5 ns after the bank issue and bypass rework
flow-cts-trial,f9cd57d,cts,-73.4,-5419.2,-81.4,,,15213,,base placement; tree before repair with the SRAMs on register leaves; SS hold -107.1 ps; clk latency 204 to 526 ps at SS; no clock pin over 60 ps; 0 HB and 655 SLVT cells
flow-cts-trial,f9cd57d,cts,-25.2,,,,,,,first run's setup repair at iteration 320 (end TNS -1.4 ns); stopped before hold repair as it was not converging
flow-cts-trial,f9cd57d,grt,,,,failed (GRT-0229),,,,global route without incremental repair stopped on an edge usage of 3401 over 3400; 12617 congested edges listed; scan_en unbuffered with 18159 terminals
flow-clock-tree,7d495e9,place,-2.1,-3.0,,,,,,base variant rebuilt with scan_en free in the flow; scan_en tree of 1075 nets
flow-clock-tree,e0ba502,cts,-0.5,-0.5,3.3,,,16964,,gates copied by location (1468 copies); SRAM clocks tapped; 4647 hold cells (2.80% of area); SS hold 7.7 ps; 1 clock pin over 60 ps at SS
flow-clock-tree,d8a84a3,grt,,,,39 edges (zero capacity under M9 via stacks),,,,15 rounds with congestion allowed; usage 37.8%
flow-global-route,b9cca3f,grt,-1064.4,-148682.4,-68.3,39 edges (zero capacity under M9 via stacks),,,,before grt-repair; 2484 pins over 120 ps
flow-global-route,b9cca3f,grt-repair,-452.7,-76934.2,4.6,,,,,2105 buffers on 937 nets and 1056 hold cells; 346 pins over 120 ps; detailed routing not started
flow-global-route,c2ccf40,grt,-550.4,,-40.9,31 edges (zero capacity),,,,variant grt2: resistance-aware route of the same clock tree database; 2471 pins over 120 ps
flow-global-route,c2ccf40,grt-repair,-367.7,-53653.0,3.7,,,,,variant grt2: 2045 buffers on 927 nets and 449 hold cells; 335 pins over 120 ps
flow-detailed-route,575f2c5,route,,,,,144880 after the first pass,,,variant grt2: detailed route stopped 17 minutes into its second pass (on course for about 3 hours); no routed database
flow-detailed-route,7cb9b01,place,-3.2,,,,,,,variant pdn2: two-cut stacks from the M2 rails to the M9 straps
flow-detailed-route,7cb9b01,grt,-19.3,,-3.8,0 edges (usage 27.2%),,,,variant pdn2: wirelength 1273532 um against 1565517 in grt2; 486 slew and capacitance report lines
flow-detailed-route,7cb9b01,grt-repair,-0.0,0.0,3.0,,,,,variant pdn2: 387 buffers on 220 nets and 202 hold cells; 35 slew and capacitance report lines remain (worst 145 ps)
flow-route-pdn2,c92f5ae,route,,,,,56464 after the first pass and 12521 after the second,,,variant pdn2: detailed route on 8 threads; the third pass was at 11038 violations at 60% when the router was killed for memory after 3 h 52 min; no routed database
flow-route-pdn2,15ce711,route,,,,,56464 after the first pass,,,variant pdn2m: the same database on 12 threads; first pass in 45.8 minutes against 64.7 on 8 threads; killed for memory (45.2 GB) 23 minutes into the second pass
flow-route-pad,8f7866c,grt-repair,-1.3,-1.3,2.3,0 edges (usage 27.1%),,,,variant pdn2 rebuilt (no cell padding); 99th-percentile bin utilization 0.969 and 19.4 pins per um2
flow-route-pad,8f7866c,grt-repair,-20.2,-59.8,4.9,0 edges (usage 29.2%),,,,variant pad: one site of padding on each side of every cell and density 0.66; 99th-percentile bin utilization 0.865 and 17.9 pins per um2
flow-route-pad,8f7866c,route,,,,,55469 after the first pass and 12859 after the second,,,variant pad on 12 threads: 55.7 and 92.0 minutes; peak 45.6 GB; the route stops after the second pass
flow-route-pad,47fae1d,final,-37.9,-1081.7,,,,16751,,variant pad: the flow's final report (one SPEF for both corners); 77 setup and 113 hold violations; 805 pins over 120 ps
flow-route-pad,47fae1d,signoff,-37.9,,-9.0,,12859 router markers; 754 LVS shorts,16751,,variant pad: SIGNOFF FAIL with 22 checks passed; drop 24.9% VDD and 13.7% VSS; shift mode rst_n setup -2.37 ns
flow-route-pad,47fae1d,signoff,-37.9,,-9.0,,12859 router markers; 754 LVS shorts,16751,,variant pad: the same run with signoff/pending and --record: SIGNOFF OPEN; open routing ir drc lvs slack electrical
flow-mesh,a00c23c,grt,2.1,0.0,4.8,0,,,,variant mesh: M8 mesh grid; no padding; layer adjustments 0.5 M2 0.4 M3; repair with a 10% transition margin then again at the limit; 18 pins over 120 ps
flow-mesh,c677c3f,route,,,,,40490 after the first pass and 7367 after the second,,,variant mesh on 12 threads: 45.3 and 68.0 minutes; peak 46.7 GB; the route stops after the second pass
flow-mesh,c677c3f,final,-13.8,-106.3,,,,16680,,variant mesh: the flow's final report (one SPEF for both corners); drop with the flow's feed points 2.68% VDD
flow-mesh,c677c3f,signoff,-13.8,,-4.2,,6058 router markers; 295 LVS shorts; 305 DRC markers in 14 rules,16680,,variant mesh: SIGNOFF OPEN with 23 checks passed; drop 2.18% VDD and 1.23% VSS; shift rst_n setup -3.1 ps; 116 pins over 120 ps
flow-route-causes,d401264,grt,2.1,0.0,4.8,0,,,,variant mesh for comparison: 1.250 m of global route wire; 99th percentile bin 0.65 utilization and 18.1 pins per um2 at placement
flow-route-causes,d401264,grt,-3.4,-11.1,4.8,0,,,,variant nochan (no power channels): 1.223 m; 0.66 and 18.3 pins per um2; 1 pin over 120 ps
flow-route-causes,d401264,grt,-3.6,-20.7,4.7,0,,,,variant abc (generic ABC pass and no channels): 91607 synthesized cells against 91416; setup -54.5 ps before repair; 34 pins over 120 ps
flow-route-causes,d401264,grt,0.1,0.0,3.9,0,,,,variant d50 (no channels and density 0.50): 1.305 m; 0.55 and 15.7 pins per um2; macro sinks of the tree grouped within 30 um; 19 pins over 120 ps
flow-route-d50,a525ad2,signoff,-5.8,-9.7,-3.9,0,121 routing markers; 11 LVS shorts; 10 DRC markers in 5 rules,16925,,variant d50 routed to pass 3 (37242/6012/4674/158 violations in 3 h 02 at up to 46.3 GB): SIGNOFF FAIL with 23 checks passed (record failed on mesh's figures); shift rst_n setup -1.4 ps; 157 pins over 120 ps; drop 2.14% VDD and 1.34% VSS
flow-eco-d50,a525ad2,eco,8.1,0.0,0.9,,,,,variant a0: Vt-swap ECO of d50 on sign-off's parasitics (the ECO session's own timing): 65 swaps (51 to RVT and 14 to SLVT); shift setup +11.2 ps and hold +1.9 ps; its database lost 140 nets' wires in the session and is not used
flow-eco-d50,c06dbc8,signoff,8.1,0.0,0.9,,,16925,,variant a0v: the same 65 Vt swaps made with odb alone and every wire kept; sign-off slack passes in both modes at every corner (shift setup +10.8 ps); electrical and lvs open; routing and drc not ended at this record
flow-eco-d50,9680d50,signoff,8.1,0.0,0.9,0,121 routing markers; 11 LVS shorts; 10 DRC markers in 5 rules,16925,,variant a0v recorded run (runs/signoff.csv): SIGNOFF FAIL with 23 checks passed; failed only on five pending rows under which nothing failed (slack and record rows; removed); open routing drc lvs electrical (155 pins over 120 ps at SS); drop 2.14% VDD and 1.34% VSS
flow-eco-a0,b6b3db4,eco,8.1,0.0,3.0,,1 router violation after pass 10,,,variant a0r: buffered ECO of d50 (112 cells added; 26 resized; 2 moved); 284 nets routed with the unchanged nets held as special nets in 8:03 min at 25.3 GB; the session's own timing (no estimates for new nets)
flow-eco-a0,b6b3db4,signoff,-56.4,,,0,241 routing items; 33 DRC markers in 7 rules; 12 LVS shorts,,,variant a0r sign-off: SIGNOFF FAIL with 23 passed; setup -56.4 ps (75 endpoints) and output setup -43.9 ps at SS; 150 pins over 120 ps at SS (worst 289.5 ps); 60 corner spacing markers new; not used
flow-eco-a0,40dd09e,eco,,,,,,,,variant a0: five tries of the buffered ECO of d50 with wire estimates for changed nets (placement or global route); each stopped in stage func (GRT-0703 in repair_timing or RSZ-0074 in repair_design: the global routes from the database's guides miss pins); no database
flow-eco-a0,fa9fa50,signoff,-21.9,,,,52 LVS shorts; routing and drc not run,,,variant a0: buffered ECO of d50 with its own global route (532 added; 428 resized; 46 moved; 16 removed); route to pass 6 with every unchanged net held (58 violations); sign-off --only parasitics electrical slack lvs: 69 pins over 120 ps at SS (worst 276.6 ps); not better than a0v
flow-eco-a0w,3166f9a,eco,,,,,19 router violations after pass 6,,,variant a0w: targeted buffered ECO of a0v (228 added; 264 resized; 61 moved of which 13 clock buffers; 2 removed); 1210 nets routed (109 of them from d50's marker report) in 31:22 min on 8 threads at 41.7 GB peak
flow-eco-a0w,3166f9a,signoff,-89.7,,-56.3,,14 LVS shorts; routing and drc not run (run stopped),,,variant a0w sign-off stopped after lvs electrical and slack: 81 pins over 120 ps at SS (worst 310.0 ps on a rerouted clock net); setup -89.7 ps on 48 endpoints; hold -56.3 ps at FF on 230; not used
flow-eco-a0w,cad0a5c,signoff,8.1,,0.9,,121 routing markers; 10 DRC markers in 5 rules; 11 LVS shorts,16925,,variant a0s (Vt ECO of a0v for transitions: 116 cells to faster flavors; no wire changed) whole sign-off run with --record: SIGNOFF OPEN with 24 passed; 57 pins over 120 ps at SS (155 on a0v)
flow-eco-b0,28ddcfa,eco,8.1,0.0,-4.1,,,,,variant b0: revision B0 as Vt swaps of a0s (1222 cells: 1019 to SLVT; 110 to LVT; 93 to RVT; no wire changed); session on a0s's extraction with the B0 SDCs: 2569 pins over 90 ps
flow-eco-b0,28ddcfa,signoff,8.1,,-4.06,,121 routing markers; 10 DRC markers; 11 LVS shorts (as a0s),16925,,variant b0 sign-off: SIGNOFF FAIL with 24 passed (no B0 pending rows yet); hold -4.06 ps at FF on 113 endpoints; 2564 pins over 90 ps at SS; frozen PASS; eco_changed_pct 1.08
flow-eco-b0,fd7b37f,signoff,8.1,,-4.06,,121 routing markers; 10 DRC markers; 11 LVS shorts (as a0s),16925,,variant b0 sign-off with --record: SIGNOFF OPEN with 24 passed; open routing drc lvs slack (hold) electrical (2564 pins over 90 ps)
flow-route-more,b3d57a3,route,,,,,7238 router violations after pass 0 (158 when the source route stopped),,,variant a0c: make route-more on a0s (every wire kept as the router's initial routing; 12 threads): pass 0 in 52.5 min at up to 43.8 GB; the new markers are M1 and M2 metal spacing (2327 and 4783) within one net; stopped in pass 1; no database
flow-tree-trunks,4af482d,cts,-2.2,,5.0,,,,,variant t1 (d50 placement; 3 trunk buffers moved; SRAM tap repeaters): 120 clock pins over 60 ps at SS on the placement estimate (130 on d50); worst 126.8 ps
flow-tree-trunks,4af482d,grt,0.16,0.0,3.88,,,,,variant t1 after global route and repair
flow-tree-trunks,beca15b,cts,-8.9,,4.8,,,,,variant t2 (scripts of beca15b without the repeater step; 15 size steps on tree drivers): 19 clock pins over 60 ps at SS; worst 125.8 ps (the root input on the port wire)
flow-tree-trunks,beca15b,grt,-2.16,-5.6,4.09,,,,,variant t2 after global route and repair
flow-tree-trunks,beca15b,cts,-8.9,,5.0,,,,,variant t3 (t2 and 4 tree repeaters): 0 of 27289 clock pins over 60 ps at SS on the placement estimate; 4237 hold buffers
flow-tree-trunks,beca15b,grt,-14.67,-102.1,4.02,,,,,variant t3 after global route and repair: worst path between register-tree branches 57 ps apart; not routed
flow-grid-stacks,297ad1d,grt,,,,0,,,,variant p1 (d50 placement; grid rebuilt with one stack column; tree steps of beca15b): M3 M5 M7 resources +2.6 +2.2 +2.1% against p2; own drop estimate below M9 19.9 mV worst on VDD (15.4 on p2); not a database to route
flow-grid-stacks,297ad1d,grt,,,,0,,,,variant p2 (the same with two columns as the flow): resources within 0.01% of t3; 6 stacks on the lowest VSS rail removed by the rebuild (PDN-0195)
flow-route-t3,743ea83,route,,,,,5 router violations after pass 5,,,variant t3 (d50's placement with the new clock tree steps) routed to pass 5 (35661/6044/4743/172/9/5 violations) in 2 h 39.9 min on 14 threads at up to 46.9 GB
flow-route-t3,743ea83,eco,12.2,0.0,-0.7,,,,,variant a0t: Vt ECO of t3 (139 swaps; 17 min); session's own timing on sign-off's extraction; 66 pins over 120 ps
flow-route-t3,743ea83,signoff,12.8,,-0.69,,5 routing markers; 1 LVS short; 0 DRC markers in sampled windows,16927,,variant a0t whole sign-off run (not recorded): SIGNOFF FAIL with 24 passed; failed drc (pending row with nothing under it) and slack (hold -0.69 ps at FF on 1 endpoint); 65 pins over 120 ps at SS worst 185.5 ps
flow-route-t3,3d03832,route,,,,,656 router violations after pass 4,,,variant a0m: marker route of a0t's 5 marker nets with 1637 near nets left regular; 658/658/656/656 after passes 1 to 4; killed for memory in pass 5 beside a sign-off run; not used
flow-route-t3,2d84103,route,,,,,2 router violations after pass 10,,,variant a0n: marker route of a0t's 5 marker nets and the nets of 16 resized cells (eco/a0_resize.txt; 32 nets) with every other net held; 7.3 min at 17.2 GB on 8 threads
flow-route-t3,2d84103,signoff,3.1,,1.0,,23 routing markers; 0 LVS shorts; 12 DRC markers in 2 rules,16928,,variant a0n whole sign-off run (not recorded): SIGNOFF FAIL with 26 passed; failed drc (no pending row then); open routing and electrical (48 pins over 120 ps at SS worst 228.0 ps); layout check: no clock pin over 60 ps at SS (worst 57.4 ps); scan shift PASS
flow-route-t3,2d84103,signoff,,,-3.98,,as a0n,16928,,variant b0n: B0 Vt ECO of a0n (1191 swaps; 1.05%; frozen cell check PASS); sign-off run killed for memory before routing drc mutants and rtl reported: frozen equiv lvs and setup pass; hold -3.98 ps at FF on 94 endpoints; 2595 pins over 90 ps at SS
flow-held-route-corners,4c08e15,route,,,,,gcd: 2 new corner spacing markers against held nets that the router did not count,,,the flow example block gcd (431 nets): 53 nets rerouted with the rest held as special nets; the router does not check corner spacing against held shapes; near nets left regular gave no new corner marker
flow-release-run,4c08e15,grt,2.14,0.0,5.0,0,,,,make signoff from a clean clone (line buffer gap; 12 route threads): synthesis and placement 39.8 min; clock tree 21.7 min with 1501 hold buffers; global route 20.3 min with no overflow; its repair 5.7 min
flow-release-run,4c08e15,route,,,,,24 router violations after pass 5,,,the same run: 35240/6382/4385/208/49/24 after passes 0 to 5 in 3 h 46.6 min on 12 threads at up to 46.5 GB; no marker at the line buffers
flow-release-run,4c08e15,route,-12.7,-91.3,-5.8,,24 router violations,,,the same run: fill and the flows final report and GDS in 8.6 min; the flows own timing with both corners loaded; 134 pins over the transition limit
flow-release-replay,0ff5726,place,-4.52,-17.73,,,,29181,47,make signoff SIGNOFF_CORES=14 from a clean clone of the frozen RTL (replay repair): synthesis 91660 cells; synthesis and placement 33.2 min
flow-release-replay,0ff5726,cts,,,,,,30775,49,the same run: clock tree 13.2 min; hold repair after the tree from 107182 to 112637 cells; one shift path at -31.1 ps hold on the estimate
flow-release-replay,0ff5726,grt,-9.27,-61.16,5.0,0,,,,the same run: global route 17.4 min with no overflow (1285591 um); its repair 6.4 min (setup -49.5 ps on 98 endpoints before)
flow-release-replay,0ff5726,route,,,,,3 router violations after pass 5,,,the same run: 33562/5420/4084/139/7/3 after passes 0 to 5 in 3 h 2.6 min on 14 threads at up to 45.9 GB; 1 recheck and 2 VSS spacing markers on the via stack column at x = 95.3 um
flow-release-replay,0ff5726,eco,9.3,0.0,,,,,,the same run: A0 Vt ECO (variant a0e) on sign-off extraction in 28.2 min: 144 swaps (14 setup; 50 hold; 83 transition; 57 pins still over 120 ps); marker route of the 3 marker nets (variant a0) in 16.6 min; router 0 violations at its end
flow-release-replay,0ff5726,signoff,,,,,sign-off routing 1 marker (M3 VSS spacing at x = 95.3 um); lvs PASS,,,signoff --only routing drc lvs antenna on the route before the ECO (variant base)
flow-release-replay,0ff5726,signoff,9.31,0.0,0.015,,sign-off routing 1 marker (M3 corner spacing net55039 against a held net); drc 0 in sampled windows; lvs PASS,16840,50.5,signoff run on variant a0 (marker route of a0e): SIGNOFF OPEN with 26 passed; open routing and electrical (57 pins over 120 ps at SS; 29 TT; 30 FF); hold at FF; our layout checks FAIL on 12 clock tree buffer inputs over 60 ps at SS (worst 62.8 ps); scan shift PASS
flow-release-replay,6aa72b2,eco,9.26,0.0,,,sign-off routing 27 markers (20 corner spacing; 7 end-of-line) between rerouted and held nets,,,variant a0x: 18 drivers sized up and 6 buffers added (eco/a0_slew.txt first part); 43 nets routed again with the rest held in 31.5 min on 6 threads; flow's final report 14 pins over 120 ps
flow-release-replay,6aa72b2,eco,9.28,0.0,,,router 0 at its end; not signed off,,,variant a0y: 116 drivers sized up and 9 buffers added (eco/a0_slew.txt); 234 nets routed again with the rest held in 33.9 min on 8 threads; flow's final report no pin over 120 ps
flow-release-replay,abdea74,eco,9.31,0.0,,,no wire changed,,,variant a0c: make vt-swap of a0 with eco/a0_vt_swaps.txt (5 swaps in place: 2 clock tree buffers and 3 data drivers) in 14.8 min; flow's final report 52 pins over 120 ps; setup +7.88 ps at SS on a0's sign-off parasitics before the run
flow-release-replay,abdea74,signoff,9.31,0.0,0.015,,sign-off routing 1 marker (the same as a0); drc 0 in sampled windows; lvs PASS,16840,50.5,signoff run on variant a0c: SIGNOFF OPEN with 27 passed; open routing and electrical (52 pins over 120 ps at SS; 29 TT; 30 FF); our layout checks PASS (clock tree buffer inputs worst 59.9 ps at SS); scan shift PASS; static drop 2.06% VDD
flow-release-replay,abdea74,eco,,,-4.99,,no wire changed,,,B0 of a0c (variant b0) in 49.4 min on 6 threads: 1063 Vt swaps (0.94% of A0's cells); 2152 pins still over 90 ps in the ECO's count; frozen cell check PASS; sign-off below
flow-release-replay,2c30bee,signoff,9.31,,-4.99,,sign-off routing 1 marker (A0's); drc 0 in sampled windows,16840,50.5,B0 sign-off run on variant b0: SIGNOFF FAIL with 25 passed; failed drc (stale pending row; removed) and record (eco_changed_pct 0.938 against 1.079 recorded); open routing; slack (hold -4.99 ps at FF on 149 endpoints; -3.08 ps at TT on 8); electrical (2140 pins over 90 ps at SS)
