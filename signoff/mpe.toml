include = "signoff/mpe.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder; a trial run elsewhere is read with -D flow=PATH.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/results/ihp-sg13g2/mpe/base/1_2_yosys.v"
odb = "$flow/final/results/ihp-sg13g2/mpe/base/6_final.odb"
gds = "$flow/final/results/ihp-sg13g2/mpe/base/6_final.gds"

# The kit's models, with a stuck read-data bit that the BIST run plants in
# each macro in turn.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/mpe_sram_fault.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
         "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

[[mode]]
name = "func"
sdc = ["constraints/mpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpe_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mpe_bist.sdc"]

# A stuck read-data bit on one envelope macro must fail the BIST run.
[[fault]]
patch = "tests/faults/env1_stuck_read_bit.patch"
fails = "bench:run/test=bist"

# A fail bit that the core reset clears must fail the capture test.
[[fault]]
patch = "tests/faults/collar_fail_reset.patch"
fails = "bench:run/test=bist_reset"

# A core reset that keeps the envelope request pulse of the configuration
# handshake must fail the core reset test.
[[fault]]
patch = "tests/faults/cfg_sync_env_request_reset.patch"
fails = "bench:run/test=core_reset"

[[inserted]]
ports = ["test_si*", "test_so*"]
hold = { test_se = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL carries the scan ports unconnected"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req", "u_cfg_sync.ack", "u_cfg_sync.need", "u_cfg_sync.core_open", "u_tap.bist_run", "u_bist.bist_done"]
reason = "configuration handshake, BIST start and BIST done are levels that each pass a two-flop mpe_sync"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first_q", "u_core_reset.second_q"]
reason = "asynchronous assertion, release after two core edges"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.first_q", "u_ring_reset.second_q"]
reason = "asynchronous assertion, release after two ring edges"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_data"]
to = ["u_cfg_sync.*"]
reason = "the ring holds the update register from the rise of req until ack returns; the core copies it only in the idle cycle after the synchronised req"

[[crossing]]
scheme = "qualified"
from = ["u_loop.u_state_*.u_collar.bist_fail", "u_env.u_env*.u_collar.bist_fail", "u_cmc.u_hist*.u_collar.bist_fail"]
to = ["u_tap.*"]
reason = "the TAP captures the fail bits only while the synchronised bist_done is high; they have no reset, so a core reset clears done and leaves them, and a run clears them 46 core cycles (more than three ring cycles) after done falls"
