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

  // INPUT REGISTER AND DIFFERENCE
  logic               in_valid;
  logic [95:0]        in_data;
  logic               in_clk;
  logic               in_next;
  logic               accept;
  logic               difference_valid;
  logic               difference_load;
  logic               difference_next;
  logic [40:0]        difference;
  logic               sample_fits;
  logic [15:0]        difference_sample;
  logic [4:0]         difference_channel;
  logic [10:0]        difference_epoch;

  // QUEUE
  logic [1:0]         queue_count;
  logic [1:0]         queue_left;
  logic [1:0]         queue_next;
  logic               queue_move;
  logic [15:0]        queue_sample [2];
  logic [4:0]         queue_channel [2];
  logic [10:0]        queue_epoch [2];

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
  logic               record_space;
  logic               record_issued;
  logic [1:0]         records_in_flight;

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

  // PIPELINE VALID BITS
  logic [9:1]         stage_valid;

  // ISSUE TO OLD SAMPLE
  logic [1:0]         stage_kind [1:9];
  logic [4:0]         stage_channel [1:9];
  logic [10:0]        stage1_epoch;
  logic [10:0]        stage2_epoch_before;
  logic [7:0]         stage2_macro_hit;     // stage 2 channel's macro, one-hot
  logic [15:0]        sample_read;
  logic [10:0]        stage3_epoch_before;
  logic [15:0]        stage3_sample;
  logic [3:0]         stage3_lane_select [8];  // stage 3 channel, one-hot per macro
  (* keep *) logic [15:0] macro_old [8];
  (* keep *) logic [15:0] pair_old [4];
  logic [10:0]        stage4_epoch_before;
  logic [15:0]        stage4_sample;
  logic [15:0]        stage4_old;
  logic               stage4_forward_near;
  logic               stage4_forward_far;
  logic [31:0]        stage4_select;        // stage 4 channel, one-hot

  // WINDOW DECISION
  logic signed [15:0] sample_signed;
  logic signed [15:0] old_signed;
  logic [61:0]        sample_square_rows;   // carry-save, {carry, sum}
  logic [61:0]        old_square_rows;
  logic [30:0]        sample_square;
  logic [30:0]        old_square;
  logic [16:0]        change;
  logic [8:0]         selected_count;
  logic [10:0]        selected_last;
  logic [8:0]         read_count;
  logic [10:0]        read_last;
  logic               window_empty;
  logic               window_full;
  logic               window_restart;
  logic               meas_at_stage4;
  logic               clear_next;
  logic [16:0]        step_next;
  logic               subtract_next;
  logic [8:0]         count_next;
  logic               ready_next;
  logic [10:0]        last_next;
  logic               stage5_clear;         // start the sums from zero
  logic [16:0]        stage5_step;
  logic [30:0]        stage5_square_add;
  logic [30:0]        stage5_old_square;
  logic               stage5_subtract;
  logic [8:0]         stage5_count;
  logic               stage5_ready;
  logic [10:0]        stage5_last;
  logic               stage5_forward;
  logic [31:0]        stage5_select;        // stage 5 channel, one-hot

  // SUM READ
  logic [23:0]        selected_sum;
  logic [39:0]        selected_square_sum;
  logic [23:0]        sum_base;
  logic [39:0]        square_base;
  logic [39:0]        square_add;
  logic [39:0]        square_remove;
  logic [23:0]        stage6_sum_base;
  logic [23:0]        stage6_sum_step;
  logic [39:0]        stage6_square_partial;
  logic [39:0]        stage6_square_carry;
  logic [8:0]         stage6_count;
  logic               stage6_ready;
  logic [10:0]        stage6_last;

  // NEW SUMS
  logic [23:0]        new_sum;
  logic [39:0]        new_square_sum;
  logic [23:0]        stage7_sum;
  logic [39:0]        stage7_square_sum;
  logic [8:0]         stage7_count;
  logic               stage7_ready;
  logic [10:0]        stage7_last;

  // STATISTICS
  logic signed [11:0] sum_high;
  logic signed [12:0] sum_low;
  logic [22:0]        high_product;
  logic [23:0]        cross_product;
  logic [23:0]        low_product;
  logic               stage8_ready;
  logic [10:0]        stage8_last;
  logic [15:0]        stage8_mean;
  logic [39:0]        stage8_square_sum;
  logic [22:0]        stage8_high;
  logic [23:0]        stage8_cross;
  logic [23:0]        stage8_low;
  logic [48:0]        spread;
  logic               stage9_ready;
  logic [10:0]        stage9_last;
  logic [15:0]        stage9_mean;
  logic [26:0]        stage9_variance;
  logic [15:0]        mean_folded;
  logic [2:0]         new_flags;
  logic               record_done;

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
  logic               record_behind;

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

  // DIFFERENCE REGISTER
  // The 41-bit difference and its clip get a cycle of their own between the
  // input register and the queue.
  assign difference = {in_data[95], in_data[95:56]} - {in_data[55], in_data[55:16]};
  assign sample_fits = (&difference[40:15]) | ~(|difference[40:15]);

  always_ff @(posedge clk) begin
    if (difference_load) begin
      difference_sample <= sample_fits ? difference[15:0] : {difference[40], {15{~difference[40]}}};
      difference_channel <= in_data[15:11];
      difference_epoch <= in_data[10:0];
    end
  end

  // QUEUE
  // Two entries wait for their macros, the head in entry 0. The input and
  // difference registers move up whenever the stage ahead is free or leaving.
  assign head_valid = (queue_count != 2'd0);
  assign head_channel = queue_channel[0];
  assign head_epoch = queue_epoch[0];
  assign head_sample = queue_sample[0];

  // ISSUE
  // One operation enters the pipeline per cycle. A measurement waits while its
  // macro still has the write of the previous measurement to do, and a record
  // waits in the same way, so two operations of one channel are always at
  // least two cycles apart. At most two records are in flight or waiting in
  // cmc_record and the results slot, which is the room they have at the end.
  assign record_space = ({1'b0, records_in_flight} + {2'b00, cmc_record_valid} + {2'b00, ~cmc_record_ready}) < 3'd2;
  assign sweep_issue = sweep_active;
  assign record_issue = ~sweep_active & choice_valid & ~record_hold & ~record_issued & record_space & ~macro_read[choice_channel[2:0]];
  assign meas_issue = ~sweep_active & ~record_issue & head_valid & ~macro_read[head_channel[2:0]];

  // Intake moves
  assign queue_left = queue_count - {1'b0, meas_issue};
  assign queue_move = difference_valid & (queue_left != 2'd2);
  assign queue_next = queue_left + {1'b0, queue_move};
  assign difference_load = in_valid & (~difference_valid | queue_move);
  assign difference_next = difference_load | (difference_valid & ~queue_move);
  assign in_next = accept | (in_valid & ~difference_load);

  // meas_ready stays high while one of the four intake places is free after
  // this edge, which leaves room for the measurement it may take next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      difference_valid <= 1'b0;
      queue_count <= 2'd0;
      meas_ready <= 1'b0;
    end else begin
      in_valid <= in_next;
      difference_valid <= difference_next;
      queue_count <= queue_next;
      meas_ready <= core_open & ~(in_next & difference_next & (queue_next == 2'd2));
    end
  end

  // Queue entries, qualified by queue_count
  always_ff @(posedge clk) begin
    if (meas_issue && queue_count == 2'd2) begin
      queue_sample[0] <= queue_sample[1];
      queue_channel[0] <= queue_channel[1];
      queue_epoch[0] <= queue_epoch[1];
    end else if (queue_move && queue_left == 2'd0) begin
      queue_sample[0] <= difference_sample;
      queue_channel[0] <= difference_channel;
      queue_epoch[0] <= difference_epoch;
    end
    if (queue_move && queue_left == 2'd1) begin
      queue_sample[1] <= difference_sample;
      queue_channel[1] <= difference_channel;
      queue_epoch[1] <= difference_epoch;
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
  // The choice is registered a cycle ahead of its issue. A record clears its
  // pending bit at its issue, and the cycle after a record issue takes no
  // record, so the choice is never stale.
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

  assign record_done = stage_valid[9] & (stage_kind[9] == OP_RECORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
      choice_channel <= 5'd0;
      last_sent <= 5'd31;
      record_issued <= 1'b0;
      records_in_flight <= 2'd0;
    end else begin
      choice_valid <= |pending;
      choice_channel <= lowest_index;
      record_issued <= record_issue;
      if (record_issue) begin
        last_sent <= choice_channel;
      end
      if (record_issue && !record_done) begin
        records_in_flight <= records_in_flight + 2'd1;
      end else if (record_done && !record_issue) begin
        records_in_flight <= records_in_flight - 2'd1;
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
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[8:1], sweep_issue | record_issue | meas_issue};
    end
  end

  // PIPELINE DATA
  // Stage registers hold no reset: every use is qualified by the stage's valid bit.

  // Operation kind and channel through every stage
  always_ff @(posedge clk) begin
    if (sweep_issue) begin
      stage_kind[1] <= OP_SWEEP;
      stage_channel[1] <= sweep_channel;
    end else if (record_issue) begin
      stage_kind[1] <= OP_RECORD;
      stage_channel[1] <= choice_channel;
    end else begin
      stage_kind[1] <= OP_MEAS;
      stage_channel[1] <= head_channel;
    end
    for (int k = 2; k <= 9; k++) begin
      stage_kind[k] <= stage_kind[k-1];
      stage_channel[k] <= stage_channel[k-1];
    end
  end

  // Stages 1 to 3: issue, macro read, then write and read capture
  // A measurement's sample stays in its macro's launch registers until its
  // write, which is the edge where it enters stage 3, so it is taken from
  // there under a hit bit per macro. A 3-bit select fanned out to all eight
  // macros' launch bits needed a buffer tree that took most of the cycle.
  // The epoch is carried in the pipeline instead, because the address launch
  // registers are placed by the macros' address pins, which lie at the middle
  // of the column and far from the CMC logic. It becomes the epoch before it,
  // which is what the window decision compares with.
  always_comb begin
    sample_read = '0;
    for (int k = 0; k < 8; k++) begin
      sample_read = sample_read | ({16{stage2_macro_hit[k]}} & macro_sample[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      stage2_macro_hit[k] <= (stage_channel[1][2:0] == 3'(k));
    end
    stage1_epoch <= head_epoch;
    stage2_epoch_before <= stage1_epoch - 11'd1;
    stage3_epoch_before <= stage2_epoch_before;
    stage3_sample <= sample_read;
    for (int k = 0; k < 8; k++) begin
      for (int lane = 0; lane < 4; lane++) begin
        stage3_lane_select[k][lane] <= (stage_channel[2] == 5'(8*lane + k));
      end
    end
  end

  // Stage 4: old sample from the captured word
  // The capture registers sit in the channels between the macros of a pair,
  // at four heights of the column. Each macro picks its own 16-bit lane at
  // its channel mouth with four select bits of its own, and the pairs' lanes
  // are ORed, so that only 16 bits cross the band to stage4_old. The lane
  // and pair nets are kept so that the mapping cannot restructure the gather
  // across macros. The select bits need no keep against merging, because
  // each decodes a different channel.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      macro_old[k] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        macro_old[k] = macro_old[k] | ({16{stage3_lane_select[k][lane]}} & macro_rdata[k][16*lane +: 16]);
      end
    end
    for (int p = 0; p < 4; p++) begin
      pair_old[p] = macro_old[2*p] | macro_old[2*p + 1];
    end
  end

  always_ff @(posedge clk) begin
    stage4_epoch_before <= stage3_epoch_before;
    stage4_sample <= stage3_sample;
    stage4_old <= pair_old[0] | pair_old[1] | pair_old[2] | pair_old[3];
    stage4_forward_near <= stage_valid[5] & (stage_kind[5] == OP_MEAS) & (stage_channel[5] == stage_channel[3]);
    stage4_forward_far <= stage_valid[6] & (stage_kind[6] == OP_MEAS) & (stage_channel[6] == stage_channel[3]);
    stage4_select <= 32'd1 << stage_channel[3];
  end

  // SQUARES
  // x*x of a 16-bit two's-complement x, written x = u - 2^15 s with u its
  // low 15 bits and s its sign: the bit products of u*u folded on the
  // diagonal, -2^16 s u as the inverted row of s AND u plus 2^16, and 2^30 s.
  // The rows add up exactly modulo 2^31, and x*x is at most 2^30. A
  // carry-save tree brings the 16 rows to two, and a prefix adder finishes
  // them in the same cycle. The generic signed multiplier took 39 gates and
  // was the worst placed path after the lanes.
  localparam int SQUARE_ROWS = 16;

  function automatic int square_levels(input int rows);
    int count;
    int levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int SQUARE_LEVELS = square_levels(SQUARE_ROWS);

  function automatic logic [61:0] square_rows(input logic [15:0] x);
    logic [30:0] rows [SQUARE_ROWS];
    logic [30:0] a;
    logic [30:0] b;
    logic [30:0] c;
    int          count;
    int          groups;
    for (int r = 0; r < 15; r++) begin
      rows[r] = '0;
      rows[r][2*r] = x[r];
      for (int j = r + 1; j < 15; j++) begin
        rows[r][r+j+1] = x[r] & x[j];
      end
    end
    rows[15] = {~({15{x[15]}} & x[14:0]), 16'd0};
    // Free places of the first row: the 2^16 that completes the inversion,
    // and 2^30 s
    rows[0][16] = 1'b1;
    rows[0][30] = x[15];
    count = SQUARE_ROWS;
    for (int level = 0; level < SQUARE_LEVELS; level++) begin
      groups = count / 3;
      // Rows are rewritten in place from the front, behind the rows still
      // to be read.
      for (int g = 0; g < SQUARE_ROWS / 3; g++) begin
        if (g < groups) begin
          a = rows[3*g];
          b = rows[3*g+1];
          c = rows[3*g+2];
          rows[2*g] = a ^ b ^ c;
          rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < count % 3) begin
          rows[2*groups+r] = rows[3*groups+r];
        end
      end
      count = 2 * groups + count % 3;
    end
    return {rows[1], rows[0]};
  endfunction

  assign sample_square_rows = square_rows(stage4_sample);
  assign old_square_rows = square_rows(stage4_old);

  // Stage 5: window decision, squares and sample change
  // The count and last epoch are read through an AND-OR of a one-hot select,
  // as the sums are a stage later. A measurement of the same channel two or
  // three cycles ahead has not written them yet, so the read takes them from
  // its stage 6 or stage 7 registers instead.
  assign sample_signed = stage4_sample;
  assign old_signed = stage4_old;

  mpe_prefix_add #(
    .WIDTH (31)
  ) u_sample_square_add (
    .a   (sample_square_rows[61:31]),
    .b   (sample_square_rows[30:0]),
    .sum (sample_square)
  );

  mpe_prefix_add #(
    .WIDTH (31)
  ) u_old_square_add (
    .a   (old_square_rows[61:31]),
    .b   (old_square_rows[30:0]),
    .sum (old_square)
  );

  assign change = {sample_signed[15], sample_signed} - {old_signed[15], old_signed};

  always_comb begin
    selected_count = '0;
    selected_last = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      selected_count = selected_count | ({9{stage4_select[c]}} & channel_count[c]);
      selected_last = selected_last | ({11{stage4_select[c]}} & channel_epoch[c]);
    end
  end

  always_comb begin
    if (stage4_forward_near) begin
      read_count = stage6_count;
      read_last = stage6_last;
    end else if (stage4_forward_far) begin
      read_count = stage7_count;
      read_last = stage7_last;
    end else begin
      read_count = selected_count;
      read_last = selected_last;
    end
  end

  assign meas_at_stage4 = (stage_kind[4] == OP_MEAS);
  assign window_empty = (read_count == 9'd0);
  assign window_full = (read_count == WINDOW);
  assign window_restart = window_empty | (read_last != stage4_epoch_before);

  // A channel with no samples reads as zero, which stands in for clearing its
  // sums. Records and sweeps pass the sums on unchanged.
  always_comb begin
    clear_next = 1'b0;
    step_next = 17'd0;
    subtract_next = 1'b0;
    count_next = read_count;
    ready_next = window_full;
    last_next = read_last;
    if (meas_at_stage4 && window_restart) begin
      clear_next = 1'b1;
      step_next = {stage4_sample[15], stage4_sample};
      count_next = 9'd1;
      ready_next = 1'b0;
      last_next = stage4_epoch_before + 11'd1;
    end else if (meas_at_stage4 && window_full) begin
      step_next = change;
      subtract_next = 1'b1;
      last_next = stage4_epoch_before + 11'd1;
    end else if (meas_at_stage4) begin
      step_next = {stage4_sample[15], stage4_sample};
      count_next = read_count + 9'd1;
      ready_next = (read_count == WINDOW - 9'd1);
      last_next = stage4_epoch_before + 11'd1;
    end else if (window_empty) begin
      clear_next = 1'b1;
      last_next = 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    stage5_clear <= clear_next;
    stage5_step <= step_next;
    stage5_square_add <= meas_at_stage4 ? sample_square : 31'd0;
    stage5_old_square <= old_square;
    stage5_subtract <= subtract_next;
    stage5_count <= count_next;
    stage5_ready <= ready_next;
    stage5_last <= last_next;
    stage5_forward <= stage_valid[6] & (stage_kind[6] == OP_MEAS) & (stage_channel[6] == stage_channel[4]);
    stage5_select <= stage4_select;
  end

  // Stage 6: sum read
  // The sums are read through an AND-OR of the one-hot select, passed on from
  // stage 4. A binary select fanned out to every bit of the 32:1 read and
  // took half the cycle in buffers after placement. A measurement of the same
  // channel two cycles ahead writes its sums at the edge where this operation
  // reads them, so the read takes its new sums from stage 7 instead.
  always_comb begin
    selected_sum = '0;
    selected_square_sum = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      selected_sum = selected_sum | ({24{stage5_select[c]}} & channel_sum[c]);
      selected_square_sum = selected_square_sum | ({40{stage5_select[c]}} & channel_square_sum[c]);
    end
  end

  assign sum_base = stage5_clear ? 24'd0 : stage5_forward ? stage7_sum : selected_sum;
  assign square_base = stage5_clear ? 40'd0 : stage5_forward ? stage7_square_sum : selected_square_sum;
  assign square_add = {9'd0, stage5_square_add};

  // Q + x*x - old*old in carry-save form, the two's complement of old*old
  // completed by the carry-in at bit 0
  assign square_remove = stage5_subtract ? ~{9'd0, stage5_old_square} : 40'd0;

  always_ff @(posedge clk) begin
    stage6_sum_base <= sum_base;
    stage6_sum_step <= {{7{stage5_step[16]}}, stage5_step};
    stage6_square_partial <= square_base ^ square_add ^ square_remove;
    stage6_square_carry <= {((square_base[38:0] & square_add[38:0]) | (square_base[38:0] & square_remove[38:0]) | (square_add[38:0] & square_remove[38:0])), stage5_subtract};
    stage6_count <= stage5_count;
    stage6_ready <= stage5_ready;
    stage6_last <= stage5_last;
  end

  // Stage 7: new sums
  mpe_prefix_add #(
    .WIDTH (24)
  ) u_sum_add (
    .a   (stage6_sum_base),
    .b   (stage6_sum_step),
    .sum (new_sum)
  );

  mpe_prefix_add #(
    .WIDTH (40)
  ) u_square_sum_add (
    .a   (stage6_square_partial),
    .b   (stage6_square_carry),
    .sum (new_square_sum)
  );

  always_ff @(posedge clk) begin
    stage7_sum <= new_sum;
    stage7_square_sum <= new_square_sum;
    stage7_count <= stage6_count;
    stage7_ready <= stage6_ready;
    stage7_last <= stage6_last;
  end

  // Stage 8: mean and partial products of S*S
  // S = high*4096 + low, with high signed and low unsigned, so
  // S*S = high*high*2^24 + high*low*2^13 + low*low.
  assign sum_high = stage7_sum[23:12];
  assign sum_low = {1'b0, stage7_sum[11:0]};
  assign high_product = 23'(sum_high * sum_high);
  assign cross_product = 24'(sum_high * sum_low);
  assign low_product = stage7_sum[11:0] * stage7_sum[11:0];

  always_ff @(posedge clk) begin
    stage8_ready <= stage7_ready;
    stage8_last <= stage7_last;
    stage8_mean <= stage7_sum[23:8];
    stage8_square_sum <= stage7_square_sum;
    stage8_high <= high_product;
    stage8_cross <= cross_product;
    stage8_low <= low_product;
  end

  // Stage 9: variance, (256*Q - S*S) / 2^16 clipped
  // One sum of four terms, 256*Q - low*low - high*high*2^24 - high*low*2^13,
  // modulo 2^49. The spread is never negative, so only its upper end needs
  // the clip.
  assign spread = {1'b0, stage8_square_sum, 8'd0} - {25'd0, stage8_low} - {2'd0, stage8_high, 24'd0} - {{12{stage8_cross[23]}}, stage8_cross, 13'd0};

  always_ff @(posedge clk) begin
    stage9_ready <= stage8_ready;
    stage9_last <= stage8_last;
    stage9_mean <= stage8_mean;
    stage9_variance <= (|spread[48:43]) ? {27{1'b1}} : spread[42:16];
  end

  // A record of the same channel behind the operation in stage 9
  always_comb begin
    record_behind = 1'b0;
    for (int k = 1; k < 9; k++) begin
      if (stage_valid[k] && stage_kind[k] == OP_RECORD && stage_channel[k] == stage_channel[9]) begin
        record_behind = 1'b1;
      end
    end
  end

  // Flags from the variance and mean
  // A negative mean M has |M| = ~M + 1, so |M| > thr_mean is ~M >= thr_mean.
  // The sign bit below the folded mean turns > into >= for negative means.
  assign mean_folded = stage9_mean[15] ? ~stage9_mean : stage9_mean;
  assign new_flags[0] = stage9_ready;
  assign new_flags[1] = stage9_ready & ({mean_folded, stage9_mean[15]} > {thr_mean, 1'b0});
  assign new_flags[2] = stage9_ready & (stage9_variance > {3'd0, thr_var});

  // CHANNEL STATE
  // One clock gate per channel loads its sums, count and last epoch from the
  // stage 7 registers. Only the count has a reset: a count of zero marks the
  // other fields as empty.
  for (genvar c = 0; c < 32; c++) begin : gen_channel
    assign channel_write[c] = stage_valid[7] & (stage_kind[7] == OP_MEAS) & (stage_channel[7] == 5'(c));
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
        count <= stage7_count;
      end
    end

    always_ff @(posedge channel_clk[c]) begin
      sum <= stage7_sum;
      square_sum <= stage7_square_sum;
      epoch <= stage7_last;
    end

    assign channel_count[c] = count;
    assign channel_sum[c] = sum;
    assign channel_square_sum[c] = square_sum;
    assign channel_epoch[c] = epoch;

    // Flags, last reported flags and pending bit
    // A record clears the pending bit when it is issued. A flag change that
    // has a record of its channel behind it sets no pending bit, because that
    // record reads the sums after the change.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_flags[c] <= 3'd0;
        channel_reported[c] <= 3'd0;
        pending[c] <= 1'b0;
      end else if (channel_restart[c]) begin
        channel_flags[c] <= 3'd0;
        pending[c] <= pending[c] | (channel_reported[c] != 3'd0);
      end else begin
        if (record_issue && choice_channel == 5'(c)) begin
          pending[c] <= 1'b0;
        end else if (stage_valid[9] && stage_kind[9] != OP_RECORD && stage_channel[9] == 5'(c)) begin
          pending[c] <= pending[c] | ((new_flags != channel_reported[c]) & ~record_behind);
        end
        if (stage_valid[9] && stage_channel[9] == 5'(c)) begin
          if (stage_kind[9] == OP_RECORD) begin
            channel_reported[c] <= new_flags;
          end else begin
            channel_flags[c] <= new_flags;
          end
        end
      end
    end

    assign flags_all[3*c +: 3] = channel_flags[c];
  end

  // CMC RECORD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmc_record_valid <= 1'b0;
    end else if (record_done) begin
      cmc_record_valid <= 1'b1;
    end else if (cmc_record_ready) begin
      cmc_record_valid <= 1'b0;
    end
  end

  // Record data, qualified by cmc_record_valid
  always_ff @(posedge clk) begin
    if (record_done) begin
      cmc_record <= {REC_CMC, stage_channel[9], new_flags, stage9_last, stage9_mean, stage9_variance};
    end
  end

  assign cmc_busy = in_valid | difference_valid | head_valid | thr_sweep | sweep_active | (|stage_valid);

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
