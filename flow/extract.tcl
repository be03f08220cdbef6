# Parasitics of a routed database, extracted by OpenRCX with the platform's
# rules, into a SPEF that a later session reads. Extraction drops the
# router's patches from the wires (the timing ECO's router then met 81
# non-orthogonal wires, DRT-1010), so this session writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) 5_1_grt.sdc
source [file join [file dirname [info script]] slack.tcl]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/[file rootname $::env(EXTRACT_ODB)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
report_parasitic_annotation
print_slack "Slack of [file rootname $::env(EXTRACT_ODB)] with extracted parasitics"
print_hold_paths $::env(CORNERS)
report_checks -path_delay max -group_path_count 5 -format end -digits 3
