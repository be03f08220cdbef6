# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core]
set ring_reference [at_mean_arrival ring]

# CORRELATOR DUMP (west)
set dump_inputs [get_ports {dmp_valid dmp_data[*]}]
set_input_delay {*}$core_reference -max $dump_budget $dump_inputs
set_input_delay {*}$core_reference -min 0.0 $dump_inputs
set_output_delay {*}$core_reference -max $dump_budget [get_ports dmp_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports dmp_ready]

# MEASUREMENT (east)
set measure_inputs [get_ports {meas_valid meas_data[*]}]
set_input_delay {*}$core_reference -max $measure_budget $measure_inputs
set_input_delay {*}$core_reference -min 0.0 $measure_inputs
set_output_delay {*}$core_reference -max $measure_budget [get_ports meas_ready]
set_output_delay {*}$core_reference -min 0.0 [get_ports meas_ready]

# RESULTS (east)
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_reference -max $result_budget $result_outputs
set_output_delay {*}$core_reference -min 0.0 $result_outputs
set_input_delay {*}$core_reference -max $result_budget [get_ports res_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports res_ready]

# REGISTER RING, TAP AND RING SCAN CHAIN (south)
set ring_chain 19
set ring_budget [expr {0.5 * $ring_period}]
set ring_inputs [get_ports [list ring_sdi ring_shift ring_capture ring_update test_tms test_tdi "test_si\[$ring_chain\]"]]
set ring_outputs [get_ports [list ring_sdo test_tdo "test_so\[$ring_chain\]"]]
set_input_delay {*}$ring_reference -max $ring_budget $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max $ring_budget $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# CORE SCAN CHAINS AND TEST CONTROLS (south)
# Chains 0 to 18 shift on clk_core. test_se and test_mode are timed to the core too, where nearly all of their loads are, because a ring-clocked budget of half the ring period cannot meet the one-period bound on crossings into the core.
set scan_budget [expr {0.5 * $core_period}]
set scan_inputs [get_ports {test_se test_mode}]
set scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
    lappend scan_inputs [get_ports "test_si\[$chain\]"]
    lappend scan_outputs [get_ports "test_so\[$chain\]"]
}
set_input_delay {*}$core_reference -max $scan_budget $scan_inputs
set_input_delay {*}$core_reference -min 0.0 $scan_inputs
set_output_delay {*}$core_reference -max $scan_budget $scan_outputs
set_output_delay {*}$core_reference -min 0.0 $scan_outputs

# RESETS
set resets [get_ports {rst_core_n rst_ring_n}]
set_input_delay {*}$core_reference 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring_reference 0.0 [get_ports rst_ring_n]
# Both resets are asserted asynchronously and released through synchronizers, so they are bounded by one core period instead of a clock edge.
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from $resets
