name,figure,value
mpe,bench_burst_cycles,96
mpe,bench_disc_latency,8
mpe,bench_workload_end_ns,41398
mpe,bench_workload_start_ns,13773
mpe,cell_area_um2,1.37007e+06
mpe,core_area_um2,3.76817e+06
mpe,die_area_um2,4.00879e+06
mpe,excepted_endpoints,3982
mpe,exceptions,13
mpe,hold_slack_ns,-0.373434
mpe,max_delays_ns,7.272
mpe,period_ns,7.272
mpe,power_mw,112.701
mpe,setup_slack_ns,-6.94492
mpe,synth_cells,119901
mpe,timed_endpoints,63462
mpe,wire_length_um,6.38057e+06
