name,figure,value
edec,bench_cycles_per_mb,337
edec,cell_area_um2,1.11067e+06
edec,core_area_um2,4.36394e+06
edec,die_area_um2,4.48084e+06
edec,excepted_endpoints,5990
edec,exceptions,20
edec,hold_slack_ns,0.083059
edec,max_delays_ns,58.169
edec,period_ns,8.169
edec,power_mw,63.8141
edec,setup_slack_ns,0.333051
edec,synth_cells,50880
edec,timed_endpoints,46152
edec,wire_length_um,4.79686e+06
edec_rev2,bench_cycles_per_mb,337
edec_rev2,cell_area_um2,1.11428e+06
edec_rev2,core_area_um2,4.1447e+06
edec_rev2,die_area_um2,4.2568e+06
edec_rev2,excepted_endpoints,5990
edec_rev2,exceptions,20
edec_rev2,hold_slack_ns,0.099322
edec_rev2,max_delays_ns,58.169
edec_rev2,period_ns,8.169
edec_rev2,power_mw,63.791
edec_rev2,setup_slack_ns,0.375365
edec_rev2,synth_cells,50880
edec_rev2,timed_endpoints,46152
edec_rev2,wire_length_um,4.75944e+06
