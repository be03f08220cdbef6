{
  "top": "mpe",
  "files": [
    "rtl/mpe_pkg.sv",
    "rtl/mpe_sync.sv",
    "rtl/mpe_reset_sync.sv",
    "rtl/mpe_clock_gate.sv",
    "rtl/mpe_prefix_add.sv",
    "rtl/mpe_bist_collar.sv",
    "rtl/mpe_sram_64x64.sv",
    "rtl/mpe_sram_256x64.sv",
    "rtl/mpe_intake.sv",
    "rtl/mpe_lane.sv",
    "rtl/mpe_disc.sv",
    "rtl/mpe_loop.sv",
    "rtl/mpe_env.sv",
    "rtl/mpe_cmc.sv",
    "rtl/mpe_results.sv",
    "rtl/mpe_cfg_sync.sv",
    "rtl/mpe_ring.sv",
    "rtl/mpe_tap.sv",
    "rtl/mpe_bist.sv",
    "rtl/mpe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.272, "target_ns": 7.272},
    {"port": "clk_ring", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mpe_tb",
    "files": ["tb/mpe_model_pkg.sv", "tb/mpe_bus.sv", "tb/mpe_bench_pkg.sv", "tb/mpe_tb.sv"],
    "inc": [],
    "data": ["tests/cases/mpe_dumps.hex", "tests/cases/mpe_measurements.hex"],
    "seconds": 15,
    "plusargs": ["+test=workload", "+test=gaps", "+test=near", "+test=backpressure", "+test=cmc", "+test=transfer_records",
                 "+test=ring", "+test=core_reset", "+test=ring_reset", "+test=bist", "+test=bist_reset"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mpe_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mpe_flow.sdc"]},
  "goal": {"figure": "bench_burst_cycles", "claimed": 96},
  "lineage": {"kind": "own", "documents": []}
}
