set core_period 7.272
set ring_period 50.0
source constraints/mpe_clocks.sdc

# FLOW
# test_se stays free, unlike in the sign-off modes, so that placement and repair also see the shift paths.

set dump_budget 4.7
set measure_budget 3.3
set result_budget 2.9
source constraints/mpe_ports.sdc

# SCAN ENABLE
# test_se switches only in scan test, where both clocks run at 40 ns, and every sign-off mode holds it constant. The flow gives its paths five core periods, to the ring flops too, so that the tree to 9,000 scan flops is not sized for a change within one core cycle. Hold keeps its default check.
set_max_delay [expr {5 * $core_period}] -from [get_ports test_se]

# TEST MODE
# test_mode only switches the reset synchronizers to bypass, and every sign-off mode holds it constant. It stays free here so that the flow times rst_core_n and rst_ring_n through the bypass into the reset trees, as the shift mode does (S5: -2.605 ns there on a string of sg13g2_buf_1 that the flow, holding test_mode at 0, never timed). Its own paths get five core periods, as test_se's do: with a half-period budget they made the reset trees the flow's worst paths.
set_max_delay [expr {5 * $core_period}] -from [get_ports test_mode]
