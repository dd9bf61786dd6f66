name,figure,value
edec,bench_cycles_per_mb,337
edec,cell_area_um2,1.1097e+06
edec,core_area_um2,4.36394e+06
edec,die_area_um2,4.48084e+06
edec,excepted_endpoints,628
edec,exceptions,20
edec,hold_slack_ns,0.063509
edec,max_delays_ns,58.169
edec,period_ns,8.169
edec,power_mw,40.6479
edec,setup_slack_ns,0.381347
edec,synth_cells,40547
edec,timed_endpoints,48212
edec,wire_length_um,4.54271e+06
edec_compact,bench_cycles_per_mb,337
edec_compact,cell_area_um2,1.10839e+06
edec_compact,core_area_um2,3.27326e+06
edec_compact,die_area_um2,3.37486e+06
edec_compact,excepted_endpoints,628
edec_compact,exceptions,20
edec_compact,hold_slack_ns,0.107792
edec_compact,max_delays_ns,58.169
edec_compact,period_ns,8.169
edec_compact,power_mw,38.6028
edec_compact,setup_slack_ns,0.350245
edec_compact,synth_cells,40557
edec_compact,timed_endpoints,48212
edec_compact,wire_length_um,3.74548e+06
edec_fast,bench_cycles_per_mb,337
edec_fast,cell_area_um2,1.13327e+06
edec_fast,core_area_um2,3.27326e+06
edec_fast,die_area_um2,3.37486e+06
edec_fast,excepted_endpoints,628
edec_fast,exceptions,20
edec_fast,hold_slack_ns,0.082323
edec_fast,max_delays_ns,57.692
edec_fast,period_ns,7.692
edec_fast,power_mw,40.9269
edec_fast,setup_slack_ns,0.11191
edec_fast,synth_cells,40575
edec_fast,timed_endpoints,48820
edec_fast,wire_length_um,4.39245e+06
edec_rev2,bench_cycles_per_mb,337
edec_rev2,cell_area_um2,1.11034e+06
edec_rev2,core_area_um2,4.1447e+06
edec_rev2,die_area_um2,4.2568e+06
edec_rev2,excepted_endpoints,628
edec_rev2,exceptions,20
edec_rev2,hold_slack_ns,0.108857
edec_rev2,max_delays_ns,58.169
edec_rev2,period_ns,8.169
edec_rev2,power_mw,40.6313
edec_rev2,setup_slack_ns,0.378115
edec_rev2,synth_cells,40547
edec_rev2,timed_endpoints,48212
edec_rev2,wire_length_um,4.51384e+06
edec_sp,bench_cycles_per_mb,337
edec_sp,cell_area_um2,1.11644e+06
edec_sp,core_area_um2,3.00541e+06
edec_sp,die_area_um2,3.10281e+06
edec_sp,excepted_endpoints,628
edec_sp,exceptions,20
edec_sp,hold_slack_ns,0.127039
edec_sp,max_delays_ns,58.169
edec_sp,period_ns,8.169
edec_sp,power_mw,39.2943
edec_sp,setup_slack_ns,0.35647
edec_sp,synth_cells,40715
edec_sp,timed_endpoints,47994
edec_sp,wire_length_um,4.45304e+06
