// Multipath estimation array for 32 tracking channels.
module mpe
  import mpe_pkg::*;
(
  // Clocks and resets
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,

  // Test
  input  logic         test_mode,
  input  logic         test_se,
  input  logic [19:0]  test_si,
  output logic [19:0]  test_so,
  input  logic         test_tms,
  input  logic         test_tdi,
  output logic         test_tdo,

  // Correlator dumps
  input  logic         dmp_valid,
  output logic         dmp_ready,
  input  logic [607:0] dmp_data,

  // Measurements
  input  logic         meas_valid,
  output logic         meas_ready,
  input  logic [95:0]  meas_data,

  // Results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // Register ring
  input  logic         ring_sdi,
  output logic         ring_sdo,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update
);

  // RESETS
  logic                 core_rst_n;
  logic                 ring_rst_n;
  logic                 func_rst_n;

  // BIST
  logic                 bist_run;
  logic                 bist_hold;
  logic                 bist_done;
  logic                 bist_en;
  logic                 bist_men;
  logic                 bist_wen;
  logic                 bist_ren;
  logic [7:0]           bist_addr;
  logic                 bist_data;
  logic                 bist_expect;
  logic                 bist_clear;
  logic [1:0]           loop_fail;
  logic [2:0]           env_fail;
  logic [7:0]           hist_fail;

  // CONFIGURATION
  mpe_cfg_t             cfg;
  logic [123:0]         held_data;
  logic                 req;
  logic                 ack;
  logic                 need;
  logic                 core_open;
  logic                 record_hold;
  logic                 restart_valid;
  logic [31:0]          restart_mask;
  logic                 thr_sweep;
  logic                 env_request;
  logic [4:0]           env_channel;

  // DUMP PIPELINE
  logic                 loop_credit;
  logic                 dump_valid;
  logic [1:0]           phase;
  logic                 pass_valid;
  logic [575:0]         bin_data;
  logic [11:0]          prompt_i;
  logic [11:0]          prompt_q;
  logic [4:0]           channel;
  logic [2:0]           tag;
  logic [LANES*52-1:0]  early_power;
  logic [LANES*52-1:0]  late_power;
  logic [LANES*25-1:0]  power_diff;
  logic [LANES*4-1:0]   diff_bin;
  logic signed [25:0]   error;
  logic                 loop_busy;
  logic                 env_busy;

  // RECORDS
  logic [95:0]          flags_all;
  logic                 loop_record_load;
  logic [63:0]          loop_record;
  logic                 cmc_record_valid;
  logic [63:0]          cmc_record;
  logic                 cmc_record_ready;
  logic                 cmc_busy;
  logic                 env_record_valid;
  logic [63:0]          env_record;
  logic                 env_record_ready;
  logic                 env_transfer;

  // RESET SYNCHRONIZERS
  mpe_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  mpe_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // BIST holds the functional core in reset. In scan test the hold register
  // is part of a chain, so test_mode keeps it away from the resets.
  assign func_rst_n = core_rst_n & (test_mode | ~bist_hold);

  // DUMP INTAKE
  mpe_intake u_intake (
    .clk         (clk_core),
    .rst_n       (func_rst_n),
    .test_enable (test_se),
    .core_open   (core_open),
    .loop_credit (loop_credit),
    .dmp_valid   (dmp_valid),
    .dmp_ready   (dmp_ready),
    .dmp_data    (dmp_data),
    .dump_valid  (dump_valid),
    .phase       (phase),
    .pass_valid  (pass_valid),
    .bin_data    (bin_data),
    .prompt_i    (prompt_i),
    .prompt_q    (prompt_q),
    .channel     (channel),
    .tag         (tag)
  );

  // BIN LANES
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    mpe_lane #(
      .LANE (l)
    ) u_lane (
      .clk         (clk_core),
      .rst_n       (func_rst_n),
      .test_enable (test_se),
      .bin_i       (cfg.bin_i),
      .bin_j       (cfg.bin_j),
      .phase       (phase),
      .pass_valid  (pass_valid),
      .bin_data    (bin_data[48*PASSES*l +: 48*PASSES]),
      .early_power (early_power[52*l +: 52]),
      .late_power  (late_power[52*l +: 52]),
      .power_diff  (power_diff[25*l +: 25]),
      .diff_bin    (diff_bin[4*l +: 4])
    );
  end

  // DISCRIMINATOR
  mpe_disc u_disc (
    .clk         (clk_core),
    .bin_i       (cfg.bin_i),
    .bin_j       (cfg.bin_j),
    .early_power (early_power),
    .late_power  (late_power),
    .power_diff  (power_diff),
    .error       (error)
  );

  // CODE LOOP
  mpe_loop u_loop (
    .clk               (clk_core),
    .rst_n             (func_rst_n),
    .collar_rst_n      (core_rst_n),
    .gain_k1           (cfg.gain_k1),
    .gain_k2           (cfg.gain_k2),
    .out_shift         (cfg.out_shift),
    .dump_valid        (dump_valid),
    .channel           (channel),
    .tag               (tag),
    .prompt_i          (prompt_i),
    .prompt_q          (prompt_q),
    .flags_all         (flags_all),
    .error             (error),
    .restart_valid     (restart_valid),
    .restart_mask      (restart_mask),
    .loop_record_load  (loop_record_load),
    .loop_record       (loop_record),
    .busy              (loop_busy),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (loop_fail)
  );

  // ENVELOPE
  mpe_env u_env (
    .clk              (clk_core),
    .rst_n            (func_rst_n),
    .collar_rst_n     (core_rst_n),
    .dump_valid       (dump_valid),
    .channel          (channel),
    .tag              (tag),
    .power_diff       (power_diff),
    .diff_bin         (diff_bin),
    .restart_valid    (restart_valid),
    .restart_mask     (restart_mask),
    .env_request      (env_request),
    .env_channel      (env_channel),
    .env_record_valid (env_record_valid),
    .env_record_ready (env_record_ready),
    .env_record       (env_record),
    .busy             (env_busy),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (env_fail)
  );

  // CMC STATISTICS
  mpe_cmc u_cmc (
    .clk              (clk_core),
    .rst_n            (func_rst_n),
    .collar_rst_n     (core_rst_n),
    .test_enable      (test_se),
    .meas_valid       (meas_valid),
    .meas_ready       (meas_ready),
    .meas_data        (meas_data),
    .core_open        (core_open),
    .record_hold      (record_hold),
    .thr_mean         (cfg.thr_mean),
    .thr_var          (cfg.thr_var),
    .restart_valid    (restart_valid),
    .restart_mask     (restart_mask),
    .thr_sweep        (thr_sweep),
    .cmc_busy         (cmc_busy),
    .flags_all        (flags_all),
    .cmc_record_valid (cmc_record_valid),
    .cmc_record       (cmc_record),
    .cmc_record_ready (cmc_record_ready),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (hist_fail)
  );

  // RESULTS
  mpe_results u_results (
    .clk               (clk_core),
    .rst_n             (func_rst_n),
    .test_enable       (test_se),
    .dump_valid        (dump_valid),
    .loop_credit       (loop_credit),
    .loop_record_load  (loop_record_load),
    .loop_record       (loop_record),
    .cmc_record_valid  (cmc_record_valid),
    .cmc_record        (cmc_record),
    .cmc_record_ready  (cmc_record_ready),
    .env_record_valid  (env_record_valid),
    .env_record        (env_record),
    .env_record_ready  (env_record_ready),
    .env_transfer      (env_transfer),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data)
  );

  // CONFIGURATION TRANSFER
  mpe_cfg_sync u_cfg_sync (
    .clk           (clk_core),
    .rst_n         (func_rst_n),
    .req           (req),
    .held_data     (held_data),
    .ack           (ack),
    .need          (need),
    .cfg           (cfg),
    .core_open     (core_open),
    .record_hold   (record_hold),
    .restart_valid (restart_valid),
    .restart_mask  (restart_mask),
    .thr_sweep     (thr_sweep),
    .env_request   (env_request),
    .env_channel   (env_channel),
    .dump_busy     (loop_busy | env_busy),
    .cmc_busy      (cmc_busy),
    .env_transfer  (env_transfer)
  );

  mpe_ring u_ring (
    .clk          (clk_ring),
    .rst_n        (ring_rst_n),
    .ring_sdi     (ring_sdi),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_sdo     (ring_sdo),
    .held_data    (held_data),
    .req          (req),
    .ack          (ack),
    .need         (need),
    .core_open    (core_open)
  );

  // TEST ACCESS AND MEMORY BIST
  mpe_tap u_tap (
    .clk       (clk_ring),
    .rst_n     (ring_rst_n),
    .test_tms  (test_tms),
    .test_tdi  (test_tdi),
    .test_tdo  (test_tdo),
    .bist_run  (bist_run),
    .bist_done (bist_done),
    .bist_fail ({hist_fail, env_fail, loop_fail})
  );

  mpe_bist u_bist (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .bist_run    (bist_run),
    .bist_hold   (bist_hold),
    .bist_done   (bist_done),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear)
  );

  // SCAN
  // Chains are stitched in the layout, test_si is read only there.
  assign test_so = 20'd0;

endmodule
