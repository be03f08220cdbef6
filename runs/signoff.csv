name,figure,value
mpe,bench_burst_cycles,96
mpe,bench_disc_latency,8
mpe,bench_workload_end_ns,41398
mpe,bench_workload_start_ns,13773
mpe,cell_area_um2,1.2878e+06
mpe,core_area_um2,3.77138e+06
mpe,die_area_um2,4.01208e+06
mpe,excepted_endpoints,4088
mpe,exceptions,13
mpe,hold_slack_ns,0.053334
mpe,max_delays_ns,7.272
mpe,period_ns,7.272
mpe,power_mw,105.282
mpe,setup_slack_ns,0.038145
mpe,synth_cells,117091
mpe,timed_endpoints,63741
mpe,wire_length_um,6.17265e+06
