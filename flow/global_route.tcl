# The stock step ends with an incremental route that stops on any overflow,
# which the macro column leaves, so global routing runs from this script.
# The hook before global routing has run in flow/global_route_prepare.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_grt_prepared.odb 5_0_grt_prepared.sdc
# Layers and their adjustments are settings of the session, not of the database.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] slack.tcl]

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
print_slack "Slack with global-route parasitics before repair"

# REPAIR WITH GLOBAL-ROUTE PARASITICS
# Nets that cross the macro column detour round its ends, so their routes
# are far longer than placement estimates. In S2 (79c0285) a buf_1 drove
# 657 fF through such a detour (4.1 ns slew), and setup fell from -0.458 ns
# with placement parasitics to -2.354 ns at global route and -3.83 ns at
# sign-off. Slew, capacitance and setup are therefore repaired here, on the
# routed estimates, and hold again at both corners. Each repair is followed
# by legalization and an incremental route of the nets it touched, which
# keeps the overflow that the first route left.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
print_slack "Slack with global-route parasitics after slew and capacitance repair"

repair_timing_helper -setup -max_iterations $::env(MPE_GRT_SETUP_ITERATIONS) -skip_last_gasp
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
print_slack "Slack with global-route parasitics after timing repair"

# ANTENNAS
# Diodes that the antenna repair inserts leave the resizer unable to repair
# later in the same session (EST-0104), so the hook comes after the timing
# repair. In F4 its jumpers and diodes took setup from -1.537 to -3.360 ns
# and hold from +0.023 to -1.367 ns.
source_step_tcl POST GLOBAL_ROUTE
estimate_parasitics -global_routing
print_slack "Slack with global-route parasitics"
source [file join [file dirname [info script]] timing_report.tcl]

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
