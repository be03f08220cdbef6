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

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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

[[inserted]]
ports = ["test_si*", "test_so*"]
hold = { test_se = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL carries the scan ports unconnected"
