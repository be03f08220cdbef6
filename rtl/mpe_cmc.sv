// Code-minus-carrier windows, statistics, quality flags and CMC records of the 32 channels.
module mpe_cmc
  import mpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        collar_rst_n,
  input  logic        test_enable,

  // Measurement port
  input  logic        meas_valid,
  output logic        meas_ready,
  input  logic [95:0] meas_data,

  // Configuration control
  input  logic        core_open,
  input  logic        record_hold,
  input  logic [15:0] thr_mean,
  input  logic [23:0] thr_var,
  input  logic        restart_valid,
  input  logic [31:0] restart_mask,
  input  logic        thr_sweep,
  output logic        cmc_busy,

  // Flags and records
  output logic [95:0] flags_all,
  output logic        cmc_record_valid,
  output logic [63:0] cmc_record,
  input  logic        cmc_record_ready,

  // BIST bus
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail
);

  localparam logic [1:0] OP_MEAS   = 2'd0;
  localparam logic [1:0] OP_RECORD = 2'd1;
  localparam logic [1:0] OP_SWEEP  = 2'd2;

  localparam logic [8:0] WINDOW = 9'd256;

  // INPUT REGISTER AND QUEUE
  logic               in_valid;
  logic [95:0]        in_data;
  logic               in_clk;
  logic signed [40:0] in_difference;
  logic               sample_fits;
  logic [15:0]        in_sample;
  logic [1:0]         queue_count;
  logic [1:0]         queue_left;
  logic [1:0]         queue_next;
  logic [15:0]        queue_sample [2];
  logic [4:0]         queue_channel [2];
  logic [10:0]        queue_epoch [2];
  logic               accept;
  logic               move;
  logic               in_next;

  // ISSUE
  logic               head_valid;
  logic [4:0]         head_channel;
  logic [10:0]        head_epoch;
  logic [15:0]        head_sample;
  logic               sweep_active;
  logic [4:0]         sweep_channel;
  logic               sweep_issue;
  logic               record_issue;
  logic               meas_issue;
  logic               record_inflight;

  // ROUND-ROBIN CHOICE
  logic [31:0]        pending;
  logic [4:0]         last_sent;
  logic [31:0]        above_mask;
  logic [31:0]        pending_above;
  logic [31:0]        lowest_above;
  logic [31:0]        lowest_any;
  logic [31:0]        lowest;
  logic [4:0]         lowest_index;
  logic               choice_valid;
  logic [4:0]         choice_channel;

  // HISTORY MACROS
  logic [7:0]         macro_read;
  logic [7:0]         macro_write;
  logic [7:0]         macro_enable;
  logic [7:0]         macro_address [8];
  logic [15:0]        macro_sample [8];
  logic [3:0]         macro_lane [8];
  logic [63:0]        macro_rdata [8];

  // PIPELINE
  logic               stage1_valid;
  logic [1:0]         stage1_kind;
  logic [4:0]         stage1_channel;
  logic [10:0]        stage1_epoch;
  logic [15:0]        stage1_sample;
  logic               stage2_valid;
  logic [1:0]         stage2_kind;
  logic [4:0]         stage2_channel;
  logic [10:0]        stage2_epoch;
  logic [15:0]        stage2_sample;
  logic               stage3_valid;
  logic [1:0]         stage3_kind;
  logic [4:0]         stage3_channel;
  logic [10:0]        stage3_epoch;
  logic [15:0]        stage3_sample;
  logic               stage4_valid;
  logic [1:0]         stage4_kind;
  logic [4:0]         stage4_channel;
  logic [10:0]        stage4_epoch;
  logic [15:0]        stage4_sample;
  logic [15:0]        stage4_old;
  logic [63:0]        stage3_word;
  logic               stage5_valid;
  logic [1:0]         stage5_kind;
  logic [4:0]         stage5_channel;
  logic [10:0]        stage5_epoch;
  logic [15:0]        stage5_sample;
  logic [15:0]        stage5_old;
  logic [30:0]        stage5_sample_square;
  logic [30:0]        stage5_old_square;
  logic [23:0]        stage5_sum;
  logic [39:0]        stage5_square_sum;
  logic [8:0]         stage5_count;
  logic [10:0]        stage5_last;
  logic               stage6_valid;
  logic [1:0]         stage6_kind;
  logic [4:0]         stage6_channel;
  logic [23:0]        stage6_sum;
  logic [39:0]        stage6_square_sum;
  logic               stage6_ready;
  logic [10:0]        stage6_last;
  logic               stage7_valid;
  logic [1:0]         stage7_kind;
  logic [4:0]         stage7_channel;
  logic [39:0]        stage7_square_sum;
  logic               stage7_ready;
  logic [10:0]        stage7_last;
  logic [15:0]        stage7_mean;
  logic [15:0]        stage7_abs_mean;
  logic [22:0]        stage7_high;
  logic [23:0]        stage7_cross;
  logic [23:0]        stage7_low;
  logic               stage8_valid;
  logic [1:0]         stage8_kind;
  logic [4:0]         stage8_channel;
  logic               stage8_ready;
  logic [10:0]        stage8_last;
  logic [15:0]        stage8_mean;
  logic [15:0]        stage8_abs_mean;
  logic [26:0]        stage8_variance;

  // WINDOW UPDATE
  logic               window_restart;
  logic               window_full;
  logic [23:0]        sum_next;
  logic [39:0]        square_sum_next;
  logic [8:0]         count_next;
  logic [23:0]        sum_kept;
  logic [39:0]        square_sum_kept;
  logic [10:0]        last_kept;
  logic               meas_at_stage5;

  // STATISTICS
  logic signed [15:0] sample_signed;
  logic signed [15:0] old_signed;
  logic signed [30:0] sample_square;
  logic signed [30:0] old_square;
  logic signed [11:0] sum_high;
  logic signed [12:0] sum_low;
  logic signed [22:0] high_product;
  logic signed [23:0] cross_product;
  logic [23:0]        low_product;
  logic signed [48:0] spread;
  logic [2:0]         new_flags;

  // CHANNEL STATE
  logic [31:0]        channel_clk;
  logic [31:0]        channel_write;
  logic [31:0]        channel_restart;
  logic [23:0]        channel_sum [32];
  logic [39:0]        channel_square_sum [32];
  logic [8:0]         channel_count [32];
  logic [10:0]        channel_epoch [32];
  logic [2:0]         channel_flags [32];
  logic [2:0]         channel_reported [32];

  // INPUT REGISTER
  // The register loads at every edge where meas_ready is high, because the
  // entry it holds then always leaves at that edge. No logic sits between the
  // pins and the register, and in_valid qualifies its contents.
  assign accept = meas_valid & meas_ready;

  mpe_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (meas_ready),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= meas_data;
  end

  // Sample from the input register, formed on its way into the queue
  assign in_difference = {in_data[95], in_data[95:56]} - {in_data[55], in_data[55:16]};
  assign sample_fits = (&in_difference[40:15]) | ~(|in_difference[40:15]);
  assign in_sample = sample_fits ? in_difference[15:0] : {in_difference[40], {15{~in_difference[40]}}};

  // QUEUE
  // Two entries wait for their macros, the head in entry 0. meas_ready falls
  // once the queue is full with a measurement behind it in the input register.
  assign head_valid = (queue_count != 2'd0);
  assign head_channel = queue_channel[0];
  assign head_epoch = queue_epoch[0];
  assign head_sample = queue_sample[0];

  // ISSUE
  // One operation enters the pipeline per cycle. A measurement waits while its
  // macro still has the write of the previous measurement to do, and a record
  // waits in the same way so that it reads the sums after that update.
  assign sweep_issue = sweep_active;
  assign record_issue = ~sweep_active & choice_valid & ~record_hold & ~record_inflight & ~cmc_record_valid & ~macro_read[choice_channel[2:0]];
  assign meas_issue = ~sweep_active & ~record_issue & head_valid & ~macro_read[head_channel[2:0]];

  // Queue moves
  assign queue_left = queue_count - {1'b0, meas_issue};
  assign move = in_valid & (queue_left != 2'd2);
  assign queue_next = queue_left + {1'b0, move};
  assign in_next = accept | (in_valid & ~move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      queue_count <= 2'd0;
      meas_ready <= 1'b0;
    end else begin
      in_valid <= in_next;
      queue_count <= queue_next;
      meas_ready <= core_open & ~(in_next & (queue_next == 2'd2));
    end
  end

  // Queue entries, qualified by queue_count
  always_ff @(posedge clk) begin
    if (meas_issue && queue_count == 2'd2) begin
      queue_sample[0] <= queue_sample[1];
      queue_channel[0] <= queue_channel[1];
      queue_epoch[0] <= queue_epoch[1];
    end else if (move && queue_left == 2'd0) begin
      queue_sample[0] <= in_sample;
      queue_channel[0] <= in_data[15:11];
      queue_epoch[0] <= in_data[10:0];
    end
    if (move && queue_left == 2'd1) begin
      queue_sample[1] <= in_sample;
      queue_channel[1] <= in_data[15:11];
      queue_epoch[1] <= in_data[10:0];
    end
  end

  // THRESHOLD SWEEP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_channel <= 5'd0;
    end else if (thr_sweep) begin
      sweep_active <= 1'b1;
      sweep_channel <= 5'd0;
    end else if (sweep_active) begin
      sweep_channel <= sweep_channel + 5'd1;
      if (sweep_channel == 5'd31) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // ROUND-ROBIN CHOICE
  // The choice is registered a cycle ahead of its issue. It cannot be stale at
  // issue: a record clears its pending bit at the edge where cmc_record_valid
  // rises, which blocks the next issue for at least a cycle.
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      above_mask[c] = (5'(c) > last_sent);
    end
  end

  assign pending_above = pending & above_mask;
  assign lowest_above = pending_above & (~pending_above + 32'd1);
  assign lowest_any = pending & (~pending + 32'd1);
  assign lowest = (|pending_above) ? lowest_above : lowest_any;

  always_comb begin
    lowest_index = 5'd0;
    for (int c = 0; c < 32; c++) begin
      if (lowest[c]) begin
        lowest_index = lowest_index | 5'(c);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice_channel <= 5'd0;
      last_sent <= 5'd31;
      record_inflight <= 1'b0;
    end else begin
      choice_valid <= |pending;
      choice_channel <= lowest_index;
      if (record_issue) begin
        last_sent <= choice_channel;
      end
      if (record_issue) begin
        record_inflight <= 1'b1;
      end else if (stage8_valid && stage8_kind == OP_RECORD) begin
        record_inflight <= 1'b0;
      end
    end
  end

  // HISTORY LAUNCH REGISTERS
  // Each macro reads at the edge after its issue and writes the same word one
  // edge later, with the sample on all four lanes and the mask on one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read <= '0;
      macro_write <= '0;
      macro_enable <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        macro_read[k] <= meas_issue & (head_channel[2:0] == 3'(k));
        macro_enable[k] <= (meas_issue & (head_channel[2:0] == 3'(k))) | macro_read[k];
      end
      macro_write <= macro_read;
    end
  end

  // Address and data, qualified by macro_enable
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (meas_issue && head_channel[2:0] == 3'(k)) begin
        macro_address[k] <= head_epoch[7:0];
        macro_sample[k] <= head_sample;
        for (int lane = 0; lane < 4; lane++) begin
          macro_lane[k][lane] <= (head_channel[4:3] == 2'(lane));
        end
      end
    end
  end

  // PIPELINE VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      stage8_valid <= 1'b0;
    end else begin
      stage1_valid <= sweep_issue | record_issue | meas_issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
      stage8_valid <= stage7_valid;
    end
  end

  // PIPELINE DATA
  // Stage registers hold no reset: every use is qualified by the stage's valid bit.

  // Stage 1: issue
  always_ff @(posedge clk) begin
    if (sweep_issue) begin
      stage1_kind <= OP_SWEEP;
      stage1_channel <= sweep_channel;
    end else if (record_issue) begin
      stage1_kind <= OP_RECORD;
      stage1_channel <= choice_channel;
    end else begin
      stage1_kind <= OP_MEAS;
      stage1_channel <= head_channel;
    end
    stage1_epoch <= head_epoch;
    stage1_sample <= head_sample;
  end

  // Stages 2 and 3: macro read, then write and read capture
  always_ff @(posedge clk) begin
    stage2_kind <= stage1_kind;
    stage2_channel <= stage1_channel;
    stage2_epoch <= stage1_epoch;
    stage2_sample <= stage1_sample;
    stage3_kind <= stage2_kind;
    stage3_channel <= stage2_channel;
    stage3_epoch <= stage2_epoch;
    stage3_sample <= stage2_sample;
  end

  // Stage 4: old sample from the captured word
  assign stage3_word = macro_rdata[stage3_channel[2:0]];

  always_ff @(posedge clk) begin
    stage4_kind <= stage3_kind;
    stage4_channel <= stage3_channel;
    stage4_epoch <= stage3_epoch;
    stage4_sample <= stage3_sample;
    stage4_old <= stage3_word[16*stage3_channel[4:3] +: 16];
  end

  // Stage 5: squares and the channel's sums
  assign sample_signed = stage4_sample;
  assign old_signed = stage4_old;
  assign sample_square = sample_signed * sample_signed;
  assign old_square = old_signed * old_signed;

  always_ff @(posedge clk) begin
    stage5_kind <= stage4_kind;
    stage5_channel <= stage4_channel;
    stage5_epoch <= stage4_epoch;
    stage5_sample <= stage4_sample;
    stage5_old <= stage4_old;
    stage5_sample_square <= sample_square;
    stage5_old_square <= old_square;
    stage5_sum <= channel_sum[stage4_channel];
    stage5_square_sum <= channel_square_sum[stage4_channel];
    stage5_count <= channel_count[stage4_channel];
    stage5_last <= channel_epoch[stage4_channel];
  end

  // Stage 6: window update
  assign meas_at_stage5 = stage5_valid & (stage5_kind == OP_MEAS);
  assign window_restart = (stage5_count == 9'd0) | (stage5_epoch != stage5_last + 11'd1);
  assign window_full = (stage5_count == WINDOW);

  always_comb begin
    if (window_restart) begin
      sum_next = {{8{stage5_sample[15]}}, stage5_sample};
      square_sum_next = {9'd0, stage5_sample_square};
      count_next = 9'd1;
    end else if (window_full) begin
      sum_next = stage5_sum + {{8{stage5_sample[15]}}, stage5_sample} - {{8{stage5_old[15]}}, stage5_old};
      square_sum_next = stage5_square_sum + {9'd0, stage5_sample_square} - {9'd0, stage5_old_square};
      count_next = WINDOW;
    end else begin
      sum_next = stage5_sum + {{8{stage5_sample[15]}}, stage5_sample};
      square_sum_next = stage5_square_sum + {9'd0, stage5_sample_square};
      count_next = stage5_count + 9'd1;
    end
  end

  // A channel with no samples reads as zero, which stands in for clearing its sums.
  assign sum_kept = (stage5_count == 9'd0) ? 24'd0 : stage5_sum;
  assign square_sum_kept = (stage5_count == 9'd0) ? 40'd0 : stage5_square_sum;
  assign last_kept = (stage5_count == 9'd0) ? 11'd0 : stage5_last;

  always_ff @(posedge clk) begin
    stage6_kind <= stage5_kind;
    stage6_channel <= stage5_channel;
    if (stage5_kind == OP_MEAS) begin
      stage6_sum <= sum_next;
      stage6_square_sum <= square_sum_next;
      stage6_ready <= (count_next == WINDOW);
      stage6_last <= stage5_epoch;
    end else begin
      stage6_sum <= sum_kept;
      stage6_square_sum <= square_sum_kept;
      stage6_ready <= window_full;
      stage6_last <= last_kept;
    end
  end

  // Stage 7: mean and partial products of S*S
  // S = high*4096 + low, with high signed and low unsigned, so
  // S*S = high*high*2^24 + high*low*2^13 + low*low.
  assign sum_high = stage6_sum[23:12];
  assign sum_low = {1'b0, stage6_sum[11:0]};
  assign high_product = sum_high * sum_high;
  assign cross_product = sum_high * sum_low;
  assign low_product = stage6_sum[11:0] * stage6_sum[11:0];

  always_ff @(posedge clk) begin
    stage7_kind <= stage6_kind;
    stage7_channel <= stage6_channel;
    stage7_square_sum <= stage6_square_sum;
    stage7_ready <= stage6_ready;
    stage7_last <= stage6_last;
    stage7_mean <= stage6_sum[23:8];
    stage7_abs_mean <= stage6_sum[23] ? (16'd0 - stage6_sum[23:8]) : stage6_sum[23:8];
    stage7_high <= high_product;
    stage7_cross <= cross_product;
    stage7_low <= low_product;
  end

  // Stage 8: variance, 256*Q - S*S scaled and clipped
  assign spread = $signed({1'b0, stage7_square_sum, 8'd0})
                - $signed({2'b00, stage7_high, 24'd0})
                - ($signed({{12{stage7_cross[23]}}, stage7_cross, 13'd0}))
                - $signed({25'd0, stage7_low});

  always_ff @(posedge clk) begin
    stage8_kind <= stage7_kind;
    stage8_channel <= stage7_channel;
    stage8_ready <= stage7_ready;
    stage8_last <= stage7_last;
    stage8_mean <= stage7_mean;
    stage8_abs_mean <= stage7_abs_mean;
    stage8_variance <= (|spread[48:43]) ? {27{1'b1}} : spread[42:16];
  end

  // Flags from the variance and mean
  assign new_flags[0] = stage8_ready;
  assign new_flags[1] = stage8_ready & (stage8_abs_mean > thr_mean);
  assign new_flags[2] = stage8_ready & (stage8_variance > {3'd0, thr_var});

  // CHANNEL STATE
  // One clock gate per channel loads its sums, count and last epoch. Only the
  // count has a reset: a count of zero marks the other fields as empty.
  for (genvar c = 0; c < 32; c++) begin : gen_channel
    assign channel_write[c] = meas_at_stage5 & (stage5_channel == 5'(c));
    assign channel_restart[c] = restart_valid & restart_mask[c];

    mpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (channel_write[c] | channel_restart[c]),
      .test_enable (test_enable),
      .gated_clk   (channel_clk[c])
    );

    logic [8:0]  count;
    logic [23:0] sum;
    logic [39:0] square_sum;
    logic [10:0] epoch;

    always_ff @(posedge channel_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        count <= 9'd0;
      end else if (channel_restart[c]) begin
        count <= 9'd0;
      end else begin
        count <= count_next;
      end
    end

    always_ff @(posedge channel_clk[c]) begin
      sum <= sum_next;
      square_sum <= square_sum_next;
      epoch <= stage5_epoch;
    end

    assign channel_count[c] = count;
    assign channel_sum[c] = sum;
    assign channel_square_sum[c] = square_sum;
    assign channel_epoch[c] = epoch;

    // Flags, last reported flags and pending bit
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_flags[c] <= 3'd0;
        channel_reported[c] <= 3'd0;
        pending[c] <= 1'b0;
      end else if (channel_restart[c]) begin
        channel_flags[c] <= 3'd0;
        pending[c] <= pending[c] | (channel_reported[c] != 3'd0);
      end else if (stage8_valid && stage8_channel == 5'(c)) begin
        if (stage8_kind == OP_RECORD) begin
          channel_reported[c] <= new_flags;
          pending[c] <= 1'b0;
        end else begin
          channel_flags[c] <= new_flags;
          pending[c] <= pending[c] | (new_flags != channel_reported[c]);
        end
      end
    end

    assign flags_all[3*c +: 3] = channel_flags[c];
  end

  // CMC RECORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmc_record_valid <= 1'b0;
    end else if (stage8_valid && stage8_kind == OP_RECORD) begin
      cmc_record_valid <= 1'b1;
    end else if (cmc_record_ready) begin
      cmc_record_valid <= 1'b0;
    end
  end

  // Record data, qualified by cmc_record_valid
  always_ff @(posedge clk) begin
    if (stage8_valid && stage8_kind == OP_RECORD) begin
      cmc_record <= {REC_CMC, stage8_channel, new_flags, stage8_last, stage8_mean, stage8_variance};
    end
  end

  assign cmc_busy = in_valid | head_valid | thr_sweep | sweep_active | stage1_valid | stage2_valid | stage3_valid
                  | stage4_valid | stage5_valid | stage6_valid | stage7_valid | stage8_valid;

  // HISTORY MACROS
  mpe_sram_256x64 u_hist0 (
    .clk         (clk),
    .rst_n       (collar_rst_n),
    .men         (macro_enable[0]),
    .wen         (macro_write[0]),
    .ren         (macro_read[0]),
    .addr        (macro_address[0]),
    .wdata       ({4{macro_sample[0]}}),
    .wmask       ({{16{macro_lane[0][3]}}, {16{macro_lane[0][2]}}, {16{macro_lane[0][1]}}, {16{macro_lane[0][0]}}}),
    .rdata       (macro_rdata[0]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[0])
  );

  mpe_sram_256x64 u_hist1 (
    .clk         (clk),
    .rst_n       (collar_rst_n),
    .men         (macro_enable[1]),
    .wen         (macro_write[1]),
    .ren         (macro_read[1]),
    .addr        (macro_address[1]),
    .wdata       ({4{macro_sample[1]}}),
    .wmask       ({{16{macro_lane[1][3]}}, {16{macro_lane[1][2]}}, {16{macro_lane[1][1]}}, {16{macro_lane[1][0]}}}),
    .rdata       (macro_rdata[1]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[1])
  );

  mpe_sram_256x64 u_hist2 (
    .clk         (clk),
    .rst_n       (collar_rst_n),
    .men         (macro_enable[2]),
    .wen         (macro_write[2]),
    .ren         (macro_read[2]),
    .addr        (macro_address[2]),
    .wdata       ({4{macro_sample[2]}}),
    .wmask       ({{16{macro_lane[2][3]}}, {16{macro_lane[2][2]}}, {16{macro_lane[2][1]}}, {16{macro_lane[2][0]}}}),
    .rdata       (macro_rdata[2]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[2])
  );

  mpe_sram_256x64 u_hist3 (
    .clk         (clk),
    .rst_n       (collar_rst_n),
    .men         (macro_enable[3]),
    .wen         (macro_write[3]),
    .ren         (macro_read[3]),
    .addr        (macro_address[3]),
    .wdata       ({4{macro_sample[3]}}),
    .wmask       ({{16{macro_lane[3][3]}}, {16{macro_lane[3][2]}}, {16{macro_lane[3][1]}}, {16{macro_lane[3][0]}}}),
    .rdata       (macro_rdata[3]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[3])
  );

  mpe_sram_256x64 u_hist4 (
    .clk         (clk),
    .rst_n       (collar_rst_n),
    .men         (macro_enable[4]),
    .wen         (macro_write[4]),
    .ren         (macro_read[4]),
    .addr        (macro_address[4]),
    .wdata       ({4{macro_sample[4]}}),
    .wmask       ({{16{macro_lane[4][3]}}, {16{macro_lane[4][2]}}, {16{macro_lane[4][1]}}, {16{macro_lane[4][0]}}}),
    .rdata       (macro_rdata[4]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[4])
  );

  mpe_sram_256x64 u_hist5 (
    .clk         (clk),
    .rst_n       (collar_rst_n),
    .men         (macro_enable[5]),
    .wen         (macro_write[5]),
    .ren         (macro_read[5]),
    .addr        (macro_address[5]),
    .wdata       ({4{macro_sample[5]}}),
    .wmask       ({{16{macro_lane[5][3]}}, {16{macro_lane[5][2]}}, {16{macro_lane[5][1]}}, {16{macro_lane[5][0]}}}),
    .rdata       (macro_rdata[5]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5])
  );

  mpe_sram_256x64 u_hist6 (
    .clk         (clk),
    .rst_n       (collar_rst_n),
    .men         (macro_enable[6]),
    .wen         (macro_write[6]),
    .ren         (macro_read[6]),
    .addr        (macro_address[6]),
    .wdata       ({4{macro_sample[6]}}),
    .wmask       ({{16{macro_lane[6][3]}}, {16{macro_lane[6][2]}}, {16{macro_lane[6][1]}}, {16{macro_lane[6][0]}}}),
    .rdata       (macro_rdata[6]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[6])
  );

  mpe_sram_256x64 u_hist7 (
    .clk         (clk),
    .rst_n       (collar_rst_n),
    .men         (macro_enable[7]),
    .wen         (macro_write[7]),
    .ren         (macro_read[7]),
    .addr        (macro_address[7]),
    .wdata       ({4{macro_sample[7]}}),
    .wmask       ({{16{macro_lane[7][3]}}, {16{macro_lane[7][2]}}, {16{macro_lane[7][1]}}, {16{macro_lane[7][0]}}}),
    .rdata       (macro_rdata[7]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[7])
  );

endmodule
