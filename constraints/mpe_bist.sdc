set core_period 7.272
set ring_period 50.0
source constraints/mpe_clocks.sdc

# MEMORY BIST MODE
# Scan shift is off while BIST runs.
set_case_analysis 0 [get_ports test_se]
# The reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]
# While BIST runs, its sequencer holds the functional core logic in reset and owns the macros' BIST ports.
set_case_analysis 1 [get_pins -of_objects [get_nets bist_hold] -filter "direction == output"]

set dump_budget 4.7
set measure_budget 3.3
set result_budget 2.9
source constraints/mpe_ports.sdc
