# The hook before global routing (channel exits, local ties, repair with
# placement parasitics, clock rules, macro diodes) runs in a session of its
# own, which saves its database. Cells created in the database by a script
# leave the resizer unable to repair with global-route parasitics later in
# the same session (EST-0104, inconsistent parasitics state), so global
# routing and that repair start from the saved database in a fresh session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_0_grt_prepared.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_0_grt_prepared.sdc
