set core_period 7.272
set ring_period 50.0
source constraints/mpe_clocks.sdc

# FUNCTIONAL MODE
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports test_se]
# The reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports test_mode]

set dump_budget 4.7
set measure_budget 3.3
set result_budget 2.9
source constraints/mpe_ports.sdc
