# The margin leaves room for the detailed router's longer wires. The
# incremental routes of the repair keep the overflow that global routing left.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
