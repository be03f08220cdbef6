# Parasitics of a routed database, extracted by OpenRCX with the kit's
# rules, into one SPEF for each corner that a later session reads.
# Extraction drops the router's patches from the wires (the timing ECO's
# router then met 81 non-orthogonal wires, DRT-1010), so this session
# writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EXTRACT_ODB) $::env(EXTRACT_SDC)
source [file join [file dirname [info script]] slack.tcl]
set_propagated_clock [all_clocks]
set name [file rootname $::env(EXTRACT_ODB)]

source [file join [file dirname [info script]] via_resistance.tcl]

# CORNERS
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one (on F9 its fitted wire capacitance per um was
# 1.27 times as high at slow as at fast on every layer).
# The layout is extracted once. adjust_rc scales by the new factor over the
# last one that it applied, and extracting again does not reset that, so a
# fast corner extracted after the slow one came out at 0.88/1.12 of nominal.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
    set factor [dict get {slow 1.12 fast 0.88} $corner]
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(RESULTS_DIR)/${name}_$corner.spef
    read_spef -corner $corner $::env(RESULTS_DIR)/${name}_$corner.spef
}
report_parasitic_annotation
print_slack "Slack of $name with extracted parasitics"
print_hold_paths $::env(CORNERS)
report_checks -path_delay max -group_path_count 5 -format end -digits 3
