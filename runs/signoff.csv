name,figure,value
thurso_rbu,bench_checks_per_cycle,4
thurso_rbu,bench_copy_read_lines_per_cycle,0.848
thurso_rbu,bench_copy_write_lines_per_cycle,0.754
thurso_rbu,bench_hit_latency_cycles,8
thurso_rbu,cell_area_um2,16925.2
thurso_rbu,core_area_um2,62253.5
thurso_rbu,die_area_um2,63336.3
thurso_rbu,excepted_endpoints,343
thurso_rbu,exceptions,17
thurso_rbu,hold_slack_ns,0.000944
thurso_rbu,max_delays_ns,7.222
thurso_rbu,period_ns,1.111
thurso_rbu,power_mw,72.0841
thurso_rbu,setup_slack_ns,0.008084
thurso_rbu,synth_cells,91406
thurso_rbu,timed_endpoints,81672
thurso_rbu,wire_length_um,1.08563e+06
thurso_rbu_b0,bench_checks_per_cycle,4
thurso_rbu_b0,bench_copy_read_lines_per_cycle,0.848
thurso_rbu_b0,bench_copy_write_lines_per_cycle,0.754
thurso_rbu_b0,bench_hit_latency_cycles,8
thurso_rbu_b0,cell_area_um2,16925.2
thurso_rbu_b0,core_area_um2,62253.5
thurso_rbu_b0,die_area_um2,63336.3
thurso_rbu_b0,eco_changed_pct,1.07864
thurso_rbu_b0,excepted_endpoints,343
thurso_rbu_b0,exceptions,17
thurso_rbu_b0,hold_slack_ns,-0.004056
thurso_rbu_b0,max_delays_ns,7.222
thurso_rbu_b0,period_ns,1.111
thurso_rbu_b0,power_mw,72.1944
thurso_rbu_b0,setup_slack_ns,0.008084
thurso_rbu_b0,synth_cells,91406
thurso_rbu_b0,timed_endpoints,81672
thurso_rbu_b0,wire_length_um,1.08563e+06
