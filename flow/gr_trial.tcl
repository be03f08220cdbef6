source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# The clock nets have no tree yet, so a clock with thousands of sinks is left out of the trial.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -congestion_report_iter_step 10 \
    -allow_congestion -skip_large_fanout_nets 1000 -verbose

estimate_parasitics -global_routing
source [file join [file dirname [info script]] timing_report.tcl]

orfs_write_db $::env(RESULTS_DIR)/5_1_gr_trial.odb
