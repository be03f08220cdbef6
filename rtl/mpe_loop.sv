// Code loop filter of every channel, with its state in u_state_lo and u_state_hi.
module mpe_loop
  import mpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         collar_rst_n,

  // Configuration
  input  logic [15:0]  gain_k1,
  input  logic [15:0]  gain_k2,
  input  logic [5:0]   out_shift,

  // Intake register
  input  logic         dump_valid,
  input  logic [4:0]   channel,
  input  logic [2:0]   tag,
  input  logic [11:0]  prompt_i,
  input  logic [11:0]  prompt_q,

  input  logic [95:0]  flags_all,
  input  logic [25:0]  error,

  input  logic         restart_valid,
  input  logic [31:0]  restart_mask,

  output logic         loop_record_load,    // loop_record takes a new record at the next edge
  output logic [63:0]  loop_record,
  output logic         busy,

  // BIST bus
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic [1:0]   bist_fail
);

  // A dump reads its state at A+2 and writes it at A+7, so the results of the
  // dumps accepted up to four cycles before it are still unwritten at its read.
  localparam int FORWARD = 4 / PASSES;
  localparam int CONTEXTS = 4 / PASSES + 1;
  localparam int UPDATE_CONTEXT = 4 / PASSES;   // context of the dump in the cycle after A+5

  // STAGE VALID BITS
  logic [6:1] stage_valid;    // bit n: the dump accepted at A is in the cycle after A+n

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], dump_valid};
    end
  end

  assign busy = dump_valid | (|stage_valid);

  // CHANNEL STATE VALID
  // A channel's bit is set at acceptance and cleared by a restart. While it
  // is clear the state reads as zero, in place of a clearing sweep.
  logic [CHANNELS-1:0] channel_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= '0;
    end else if (restart_valid) begin
      channel_valid <= channel_valid & ~restart_mask;
    end else if (dump_valid) begin
      channel_valid[channel] <= 1'b1;
    end
  end

  // DUMP CONTEXT
  // One entry per slot in flight, moved on once a slot. Qualified by
  // stage_valid, so no reset.
  logic [4:0]  context_channel [CONTEXTS];
  logic [2:0]  context_tag [CONTEXTS];
  logic [2:0]  context_flags [CONTEXTS];
  logic [23:0] context_prompt [CONTEXTS];    // PQ, PI
  logic        context_live [CONTEXTS];      // channel state valid at acceptance

  always_ff @(posedge clk) begin
    if (dump_valid) begin
      context_channel[0] <= channel;
      context_tag[0] <= tag;
      context_flags[0] <= flags_all[3*channel +: 3];
      context_prompt[0] <= {prompt_q, prompt_i};
      context_live[0] <= channel_valid[channel];
    end
  end

  for (genvar k = 1; k < CONTEXTS; k++) begin : gen_context
    always_ff @(posedge clk) begin
      if (stage_valid[k*PASSES]) begin
        context_channel[k] <= context_channel[k-1];
        context_tag[k] <= context_tag[k-1];
        context_flags[k] <= context_flags[k-1];
        context_prompt[k] <= context_prompt[k-1];
        context_live[k] <= context_live[k-1];
      end
    end
  end

  // GAIN PRODUCTS
  // p2 = e*K2 and p1 + p2 = e*(K1 + K2) are reduced to carry-save pairs at
  // A+4 and added at A+5, so each stage has one long add at most. The gain
  // sum is decoded from the configuration, which is stable while dumps are
  // in flight, and registered.
  logic [16:0] gain_sum;

  always_ff @(posedge clk) begin
    gain_sum <= {1'b0, gain_k1} + {1'b0, gain_k2};
  end

  // Levels of a carry-save tree, three rows giving two at every level
  function automatic int tree_levels(input int rows);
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

  localparam int P2_LEVELS = tree_levels(17);
  localparam int P12_LEVELS = tree_levels(18);

  // Carry-save pair of e times the low bits of gain, modulo 2^43, carry
  // vector above the sum vector. Row i is e times gain bit i, with the sign
  // bit of e added inverted and one constant row for all inversions, so the
  // rows stay 26 bits wide.
  function automatic logic [85:0] gain_product(input logic [25:0] e, input logic [16:0] gain,
                                               input int bits, input int levels);
    logic [42:0] row [18];
    logic [42:0] a;
    logic [42:0] b;
    logic [42:0] c;
    int          count;
    int          groups;
    for (int i = 0; i < 18; i++) begin
      row[i] = '0;
    end
    for (int i = 0; i < bits; i++) begin
      row[i] = 43'({~(gain[i] & e[25]), gain[i] ? e[24:0] : 25'd0}) << i;
    end
    row[bits] = (43'd1 << 25) - (43'd1 << (25 + bits));
    count = bits + 1;
    for (int level = 0; level < levels; level++) begin
      groups = count / 3;
      // Rows are rewritten in place from the front, behind the rows still
      // to be read.
      for (int g = 0; g < 18 / 3; g++) begin
        if (g < groups) begin
          a = row[3*g];
          b = row[3*g+1];
          c = row[3*g+2];
          row[2*g] = a ^ b ^ c;
          row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < count % 3) begin
          row[2*groups+r] = row[3*groups+r];
        end
      end
      count = 2 * groups + count % 3;
    end
    return {row[1], row[0]};
  endfunction

  logic [85:0]        p2_pair;     // carry-save pairs, carry above sum
  logic [85:0]        p12_pair;
  logic [42:0]        p2_sum;
  logic [42:0]        p12_sum;
  logic signed [41:0] p2_q;
  logic signed [42:0] p12_q;       // p1 + p2

  always_ff @(posedge clk) begin
    p2_pair <= gain_product(error, {1'b0, gain_k2}, 16, P2_LEVELS);
    p12_pair <= gain_product(error, gain_sum, 17, P12_LEVELS);
  end

  mpe_prefix_add #(
    .WIDTH (43)
  ) u_p2_sum (
    .a   (p2_pair[42:0]),
    .b   (p2_pair[85:43]),
    .sum (p2_sum)
  );

  mpe_prefix_add #(
    .WIDTH (43)
  ) u_p12_sum (
    .a   (p12_pair[42:0]),
    .b   (p12_pair[85:43]),
    .sum (p12_sum)
  );

  always_ff @(posedge clk) begin
    p2_q <= p2_sum[41:0];
    p12_q <= p12_sum;
  end

  // FORWARDING WINDOW
  // Entry 0 is the write-launch register of both macros. Older entries keep
  // the results that a later dump may still need, newest first.
  logic [FORWARD-1:0] window_valid;
  logic [4:0]         window_channel [FORWARD];
  logic [63:0]        window_rate [FORWARD];
  logic [63:0]        window_phase [FORWARD];

  logic [63:0] rate_new;
  logic [63:0] phase_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
    end else if (restart_valid) begin
      // Restarts come only while no dump is in flight, when every entry has
      // been written to the macros.
      window_valid <= '0;
    end else if (stage_valid[5]) begin
      window_valid <= FORWARD'({window_valid, 1'b1});
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      window_channel[0] <= context_channel[UPDATE_CONTEXT];
      window_rate[0] <= rate_new;
      window_phase[0] <= phase_new;
    end
  end

  for (genvar k = 1; k < FORWARD; k++) begin : gen_window
    always_ff @(posedge clk) begin
      if (stage_valid[5]) begin
        window_channel[k] <= window_channel[k-1];
        window_rate[k] <= window_rate[k-1];
        window_phase[k] <= window_phase[k-1];
      end
    end
  end

  // STATE SELECT
  // With a slot of three cycles the result of the dump a slot ahead is in the
  // window from A+3, so the state is selected in the cycle after A+3 and
  // N + R is added in place in the cycle after A+4. With a two-cycle slot
  // that result lands at A+4, and select and sum share the cycle after it.
  // The channel compare is made a cycle ahead of the select and registered,
  // so the select starts from flops. An older dump forms its result at the
  // edge where the compare is registered, so the compare sees the window as
  // it will be after that edge.
  localparam int SELECT_EDGE = (PASSES >= 3) ? 3 : 4;
  localparam int MATCH_CONTEXT = (SELECT_EDGE - 2) / PASSES;    // context of the dump in the cycle before the select

  logic [FORWARD-1:0] next_valid;
  logic [4:0]         next_channel [FORWARD];
  logic [FORWARD-1:0] next_match;
  logic [FORWARD-1:0] pick_window;
  logic               pick_read;
  logic [63:0]        read_rate;
  logic [63:0]        read_phase;
  logic [63:0]        state_rate;
  logic [63:0]        state_phase;
  logic [63:0]        rate_q;
  logic [63:0]        phase_rate_q;    // N + R

  always_comb begin
    if (stage_valid[5]) begin
      next_valid = FORWARD'({window_valid, 1'b1});
      next_channel[0] = context_channel[UPDATE_CONTEXT];
      for (int k = 1; k < FORWARD; k++) begin
        next_channel[k] = window_channel[k-1];
      end
    end else begin
      next_valid = window_valid;
      for (int k = 0; k < FORWARD; k++) begin
        next_channel[k] = window_channel[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < FORWARD; k++) begin
      next_match[k] = next_valid[k] && (next_channel[k] == context_channel[MATCH_CONTEXT]);
    end
  end

  // Newest match first, then the macro if the channel holds state
  always_ff @(posedge clk) begin
    for (int k = 0; k < FORWARD; k++) begin
      pick_window[k] <= next_match[k] && ((next_match & FORWARD'((1 << k) - 1)) == '0);
    end
    pick_read <= context_live[MATCH_CONTEXT] && (next_match == '0);
  end

  always_comb begin
    state_rate = {64{pick_read}} & read_rate;
    state_phase = {64{pick_read}} & read_phase;
    for (int k = 0; k < FORWARD; k++) begin
      state_rate = state_rate | ({64{pick_window[k]}} & window_rate[k]);
      state_phase = state_phase | ({64{pick_window[k]}} & window_phase[k]);
    end
  end

  if (SELECT_EDGE == 3) begin : gen_sum_after_select
    logic [63:0] state_sum;

    mpe_prefix_add #(
      .WIDTH (64)
    ) u_state_sum (
      .a   (phase_rate_q),
      .b   (rate_q),
      .sum (state_sum)
    );

    // phase_rate_q holds N from A+4 and N + R from A+5
    always_ff @(posedge clk) begin
      if (stage_valid[3]) begin
        rate_q <= state_rate;
        phase_rate_q <= state_phase;
      end else if (stage_valid[4]) begin
        phase_rate_q <= state_sum;
      end
    end
  end else begin : gen_sum_with_select
    logic [63:0] state_sum;

    mpe_prefix_add #(
      .WIDTH (64)
    ) u_state_sum (
      .a   (state_phase),
      .b   (state_rate),
      .sum (state_sum)
    );

    always_ff @(posedge clk) begin
      rate_q <= state_rate;
      phase_rate_q <= state_sum;
    end
  end

  // ACCUMULATE
  mpe_prefix_add #(
    .WIDTH (64)
  ) u_rate_sum (
    .a   (rate_q),
    .b   (64'(p2_q)),
    .sum (rate_new)
  );

  mpe_prefix_add #(
    .WIDTH (64)
  ) u_phase_sum (
    .a   (phase_rate_q),
    .b   (64'(p12_q)),
    .sum (phase_new)
  );

  // LOOP RECORD
  // The fields load with the write-launch registers and hold until the next
  // record, and the results unit keeps track of whether the record has been
  // taken. out is shifted from the launched N', which holds as long, so the
  // shift runs in the crossing cycle and not behind the accumulate. The
  // shift amount is kept with the record, because a configuration transfer
  // may apply while the record waits.
  logic [36:0] record_fields;
  logic [5:0]  record_shift;

  assign loop_record_load = stage_valid[5];

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      record_fields <= {REC_LOOP,
                        context_channel[UPDATE_CONTEXT],
                        context_tag[UPDATE_CONTEXT],
                        context_flags[UPDATE_CONTEXT],
                        context_prompt[UPDATE_CONTEXT]};
      record_shift <= out_shift;
    end
  end

  assign loop_record = {record_fields, 27'($signed(window_phase[0]) >>> record_shift)};

  // MACRO LAUNCH
  // Reads launch at A+1 and writes at A+6, which never share an edge for a
  // slot of 2, 3 or 4 cycles.
  logic       sram_men;
  logic       sram_wen;
  logic       sram_ren;
  logic [5:0] sram_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      sram_men <= stage_valid[5] | dump_valid;
      sram_wen <= stage_valid[5];
      sram_ren <= ~stage_valid[5] & dump_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      sram_addr <= {1'b0, context_channel[UPDATE_CONTEXT]};
    end else if (dump_valid) begin
      sram_addr <= {1'b0, channel};
    end
  end

  // STATE MACROS
  mpe_sram_64x64 u_state_lo (
    .clk         (clk),
    .rst_n       (collar_rst_n),
    .men         (sram_men),
    .wen         (sram_wen),
    .ren         (sram_ren),
    .addr        (sram_addr),
    .wdata       (window_rate[0]),
    .wmask       ({64{1'b1}}),
    .rdata       (read_rate),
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

  mpe_sram_64x64 u_state_hi (
    .clk         (clk),
    .rst_n       (collar_rst_n),
    .men         (sram_men),
    .wen         (sram_wen),
    .ren         (sram_ren),
    .addr        (sram_addr),
    .wdata       (window_phase[0]),
    .wmask       ({64{1'b1}}),
    .rdata       (read_phase),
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

endmodule
