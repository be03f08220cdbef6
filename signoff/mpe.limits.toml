# Spurrite-MPE: the specification's limits for the flat block mpe

kind = "block"
kit = "ihp-sg13g2"
cells = 58000                  # twice the 29,000-instance estimate

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times the burst power, at the workload's power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

[timing]
max_delay_ns = 7.272           # crossings and asynchronous inputs, one core period

# CLOCKS

[[timing.clock]]
name = ["core"]
modes = ["func", "bist"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["ring"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["core", "ring"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.22]

# PORTS

[[timing.port]]
name = ["dmp_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["meas_*"]
modes = ["func", "bist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["res_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["ring_*", "test_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_burst_cycles"
max = 96

[[goal]]
figure = "bench_max_disc_latency"
max = 8

# OUTLINE
# Fixed at RTL freeze from 53% utilization: die 1,757.28 x 2,283.12 um.

[[goal]]
figure = "die_area_um2"
max = 4012082
