set core_period 40.0
set ring_period 40.0
source constraints/mpe_clocks.sdc

# SCAN SHIFT MODE
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports test_se]
# The reset synchronizers pass the reset pins straight through in scan test.
set_case_analysis 1 [get_ports test_mode]

set dump_budget 20.0
set measure_budget 20.0
set result_budget 20.0
source constraints/mpe_ports.sdc
