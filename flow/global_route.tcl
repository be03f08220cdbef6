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
# routed estimates. Each repair is followed by legalization and an
# incremental route of the nets it touched, which keeps the overflow that
# the first route left.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

proc legalize_and_route {report} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $::env(REPORTS_DIR)/$report
    estimate_parasitics -global_routing
}

repair_design_helper
legalize_and_route congestion_post_repair_design.rpt
print_slack "Slack with global-route parasitics after slew and capacitance repair"

# Hold is not repaired here. Hold was repaired with placement parasitics
# before global routing, and S3, whose layout had no hold repair with
# global-route parasitics, missed hold at sign-off by 0.077 ns only. With
# global-route parasitics hold read -0.964 ns in F4 (203 buffers, then
# legalization moved cells up to 94.6 um and took setup from -0.443 to
# -1.537 ns) and -0.832 ns at 1,221 endpoints in F6 (G9: about 1,900
# buffers in 36 minutes, -0.322 ns left, legalization moved cells up to
# 277 um and took setup to -14.195 ns).
repair_timing_helper -setup -max_iterations $::env(MPE_GRT_SETUP_ITERATIONS) -skip_last_gasp
legalize_and_route congestion_post_repair_timing.rpt
print_slack "Slack with global-route parasitics after setup repair"

# SECOND SETUP REPAIR, BY SIZING
# Legalizing the buffers of the first pass moves cells. A second repair
# with buffers (G8) reached -0.409 ns, but legalizing its 80 buffers moved
# cells up to 90.2 um and left -1.938 ns. This pass only sizes gates and
# swaps pins. In G10 it reached -1.170 ns, but its legalization in the full
# CMC rows still moved cells up to 60.4 um and left -1.461 ns (from -1.470).
repair_timing_helper -setup -max_iterations $::env(MPE_GRT_SETUP_ITERATIONS) -skip_last_gasp \
    -skip_buffering -skip_gate_cloning
legalize_and_route congestion_post_second_repair.rpt
print_slack "Slack with global-route parasitics after the second setup repair"

# ANTENNAS
# No antenna repair here: in F4 the repair's jumpers and diodes took setup
# from -1.537 to -3.360 ns and hold from +0.023 to -1.367 ns (a net of the
# CMC's macro lanes reached 1.03 pF). The route ECO stage repairs antennas on
# the routed wires instead, as in the layout of S3, whose antenna check passed.
source [file join [file dirname [info script]] timing_report.tcl]

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
