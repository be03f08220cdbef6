# Buffers that placement added have no supply connections yet, because the
# flow runs global_connect only in its final report.
global_connect

# The detailed placement step reads the platform's layer RC after the load
# step has read the flow's own (LAYER_PARASITICS_FILE), so it is read again.
source $::env(LAYER_PARASITICS_FILE)

# SETUP REPAIR BY SIZING
# The area-oriented mapping leaves minimum-size gates on nets that placement
# made long, and repair_design sizes only for slew and capacitance. In P16
# seven of them (nor2_1, inv_1 and nand4_1 on 0.05 to 0.1 pF) took the worst
# placed path to -1.364 ns. Gates are sized up here, without new buffers, so
# that legalization moves cells by about a site.
source [file join [file dirname [info script]] slack.tcl]
estimate_parasitics -placement
print_slack "Placed slack before sizing"
repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_last_gasp
detailed_placement
check_placement
estimate_parasitics -placement

source [file join [file dirname [info script]] timing_report.tcl]
