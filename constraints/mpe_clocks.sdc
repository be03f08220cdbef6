# CLOCKS
create_clock -name core -period $core_period [get_ports clk_core]
create_clock -name ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# CLOCK CROSSINGS
set crossing_bound 7.272

# core and ring are asynchronous and meet only in synchronizers and held, qualified words, so a crossing is bounded by one core period instead of an edge relation.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core] -to [get_clocks ring]
# The ring-to-core crossings get the same one-period bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring] -to [get_clocks core]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks core] -to [get_clocks ring]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks ring] -to [get_clocks core]
