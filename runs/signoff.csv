name,figure,value
mpe,bench_burst_cycles,96
mpe,bench_disc_latency,8
mpe,bench_workload_end_ns,41398
mpe,bench_workload_start_ns,13773
mpe,cell_area_um2,1.35152e+06
mpe,core_area_um2,3.77138e+06
mpe,die_area_um2,4.01208e+06
mpe,excepted_endpoints,3996
mpe,exceptions,13
mpe,hold_slack_ns,-0.077004
mpe,max_delays_ns,7.272
mpe,period_ns,7.272
mpe,power_mw,111.123
mpe,setup_slack_ns,-4.37098
mpe,synth_cells,120019
mpe,timed_endpoints,63499
mpe,wire_length_um,6.15849e+06
