# The stock step ends with an incremental route that stops on any overflow,
# which the macro column leaves, so global routing runs from this script.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source_step_tcl POST GLOBAL_ROUTE

estimate_parasitics -global_routing
puts "Slack with global-route parasitics:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
source [file join [file dirname [info script]] timing_report.tcl]

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
