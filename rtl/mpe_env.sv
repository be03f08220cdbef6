// Envelope monitor: per-bin epoch sums in u_env0 to u_env2 and envelope records.
module mpe_env
  import mpe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  collar_rst_n,

  // Intake register
  input  logic                  dump_valid,
  input  logic [4:0]            channel,
  input  logic [2:0]            tag,

  // Lane stage 2
  input  logic [LANES*25-1:0]   power_diff,
  input  logic [LANES*4-1:0]    diff_bin,

  input  logic                  restart_valid,
  input  logic [31:0]           restart_mask,

  input  logic                  env_request,
  input  logic [4:0]            env_channel,
  output logic                  env_record_valid,
  input  logic                  env_record_ready,
  output logic [63:0]           env_record,

  output logic                  busy,

  // BIST bus
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  input  logic                  bist_expect,
  input  logic                  bist_clear,
  output logic [2:0]            bist_fail
);

  // Same slot arithmetic as the loop: read at A+2, write at A+7.
  localparam int FORWARD = 4 / PASSES;
  localparam int CONTEXTS = 4 / PASSES + 1;
  localparam int SELECT_CONTEXT = 3 / PASSES;
  localparam int UPDATE_CONTEXT = 4 / PASSES;

  // STAGE VALID BITS
  logic [6:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], dump_valid};
    end
  end

  // TAG TABLE
  // Valid bit and tag of both entries of every channel, and the entry that
  // the channel's last dump wrote. Updated in the cycle after acceptance, so
  // the next dump of the channel, a slot later, sees it. The tag's low bit
  // is the entry number and is not stored.
  logic [1:0] entry_valid [CHANNELS];
  logic [1:0] entry_tag_high [CHANNELS][2];
  logic       entry_current [CHANNELS];

  logic       parity;
  logic [1:0] tag_high;
  logic [1:0] last_tag_high;
  logic       add_on;
  logic       carry_over;

  assign parity = tag[0];
  assign tag_high = tag[2:1];
  assign last_tag_high = 2'((tag - 3'd1) >> 1);
  assign add_on = entry_valid[channel][parity] && (entry_tag_high[channel][parity] == tag_high);
  assign carry_over = entry_valid[channel][~parity] && (entry_tag_high[channel][~parity] == last_tag_high);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        entry_valid[c] <= 2'b00;
        entry_tag_high[c][0] <= 2'b00;
        entry_tag_high[c][1] <= 2'b00;
        entry_current[c] <= 1'b0;
      end
    end else if (restart_valid) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (restart_mask[c]) begin
          entry_valid[c] <= 2'b00;
        end
      end
    end else if (dump_valid) begin
      entry_valid[channel][parity] <= 1'b1;
      entry_tag_high[channel][parity] <= tag_high;
      entry_current[channel] <= parity;
    end
  end

  // DUMP CONTEXT
  // Qualified by stage_valid, so no reset.
  logic [4:0] context_channel [CONTEXTS];
  logic       context_parity [CONTEXTS];
  logic       context_add_on [CONTEXTS];
  logic       context_carry_over [CONTEXTS];

  always_ff @(posedge clk) begin
    if (dump_valid) begin
      context_channel[0] <= channel;
      context_parity[0] <= parity;
      context_add_on[0] <= add_on;
      context_carry_over[0] <= carry_over & ~add_on;
    end
  end

  for (genvar k = 1; k < CONTEXTS; k++) begin : gen_context
    always_ff @(posedge clk) begin
      if (stage_valid[k*PASSES]) begin
        context_channel[k] <= context_channel[k-1];
        context_parity[k] <= context_parity[k-1];
        context_add_on[k] <= context_add_on[k-1];
        context_carry_over[k] <= context_carry_over[k-1];
      end
    end
  end

  // BIN VALUES
  // v(b) = sat16(D(b) >>> 8), collected as the passes leave the lanes.
  // D >>> 8 lies in [-32768, 32768], so only the top end is clipped.
  logic        diff_live;
  logic [15:0] bin_value [12];

  assign diff_live = |stage_valid[PASSES+1:2];

  for (genvar b = 0; b < 12; b++) begin : gen_bin_value
    localparam int L = b / PASSES;

    logic signed [24:0] diff;
    logic signed [16:0] scaled;

    assign diff = power_diff[25*L +: 25];
    assign scaled = 17'(diff >>> 8);

    always_ff @(posedge clk) begin
      if (diff_live && (diff_bin[4*L +: 4] == 4'(b))) begin
        if (scaled > 17'sd32767) begin
          bin_value[b] <= 16'h7fff;
        end else begin
          bin_value[b] <= scaled[15:0];
        end
      end
    end
  end

  // With a two-cycle slot the next dump's passes overwrite the values before
  // the sum, so they are held once more at A+5.
  logic [15:0] sum_value [12];

  if (PASSES < 3) begin : gen_value_hold
    logic [15:0] held_value [12];

    for (genvar b = 0; b < 12; b++) begin : gen_held
      always_ff @(posedge clk) begin
        if (stage_valid[4]) begin
          held_value[b] <= bin_value[b];
        end
      end

      assign sum_value[b] = held_value[b];
    end
  end else begin : gen_value_direct
    for (genvar b = 0; b < 12; b++) begin : gen_direct
      assign sum_value[b] = bin_value[b];
    end
  end

  // FORWARDING WINDOW
  // Entry 0 is the write-launch register of the three macros.
  logic [FORWARD-1:0] window_valid;
  logic [5:0]         window_addr [FORWARD];    // parity, channel
  logic [191:0]       window_data [FORWARD];
  logic [191:0]       entry_new;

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
      window_addr[0] <= {context_parity[UPDATE_CONTEXT], context_channel[UPDATE_CONTEXT]};
      window_data[0] <= entry_new;
    end
  end

  for (genvar k = 1; k < FORWARD; k++) begin : gen_window
    always_ff @(posedge clk) begin
      if (stage_valid[5]) begin
        window_addr[k] <= window_addr[k-1];
        window_data[k] <= window_data[k-1];
      end
    end
  end

  // START VALUES
  // The read address is the entry that the dump adds on to, or the last
  // epoch's entry that it starts from.
  logic [191:0] read_data;
  logic [5:0]   select_addr;
  logic [191:0] source;
  logic [15:0]  start_value [12];

  assign select_addr = {context_parity[SELECT_CONTEXT] ^ ~context_add_on[SELECT_CONTEXT], context_channel[SELECT_CONTEXT]};

  always_comb begin
    source = read_data;
    for (int k = FORWARD - 1; k >= 0; k--) begin
      if (window_valid[k] && (window_addr[k] == select_addr)) begin
        source = window_data[k];
      end
    end
  end

  for (genvar b = 0; b < 12; b++) begin : gen_start
    logic signed [15:0] last;

    assign last = source[16*b +: 16];

    always_ff @(posedge clk) begin
      if (context_add_on[SELECT_CONTEXT]) begin
        start_value[b] <= last;
      end else if (context_carry_over[SELECT_CONTEXT]) begin
        start_value[b] <= last - (last >>> 2);
      end else begin
        start_value[b] <= '0;
      end
    end
  end

  // ENTRY SUMS
  for (genvar b = 0; b < 12; b++) begin : gen_sum
    logic signed [16:0] sum;
    logic [15:0]        clipped;

    assign sum = 17'($signed(start_value[b])) + 17'($signed(sum_value[b]));

    assign clipped = (sum > 17'sd32767) ? 16'h7fff : (sum < -17'sd32768) ? 16'h8000 : sum[15:0];

    assign entry_new[16*b +: 16] = clipped;
  end

  // ENVELOPE REQUEST
  // Current entry first, then the last epoch's entry, four groups of three
  // bins each. Requests come only while no dump is in flight.
  typedef enum logic [1:0] {
    REQUEST_IDLE,
    REQUEST_READ,
    REQUEST_SEND
  } request_state_t;

  request_state_t request_state;
  logic [4:0]     request_channel;
  logic           request_last;       // 0 current entry, 1 last epoch's entry
  logic [1:0]     request_wait;
  logic [1:0]     request_group;
  logic           current_parity;
  logic           current_valid;
  logic [2:0]     current_tag;
  logic           last_valid;
  logic           request_launch;
  logic           request_parity;
  logic           record_valid;
  logic [2:0]     record_tag;
  logic [47:0]    record_bins;

  logic           lookup_parity;
  logic           lookup_valid;
  logic [2:0]     lookup_tag;
  logic [1:0]     lookup_last_high;
  logic           lookup_last_valid;

  assign lookup_parity = entry_current[env_channel];
  assign lookup_valid = entry_valid[env_channel][lookup_parity];
  assign lookup_tag = {entry_tag_high[env_channel][lookup_parity], lookup_parity};
  assign lookup_last_high = 2'((lookup_tag - 3'd1) >> 1);
  assign lookup_last_valid = lookup_valid
                             && entry_valid[env_channel][~lookup_parity]
                             && (entry_tag_high[env_channel][~lookup_parity] == lookup_last_high);

  assign request_launch = (request_state == REQUEST_READ) && (request_wait == 2'd0);
  assign request_parity = current_parity ^ request_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_state <= REQUEST_IDLE;
      request_channel <= '0;
      request_last <= 1'b0;
      request_wait <= '0;
      request_group <= '0;
      current_parity <= 1'b0;
      current_valid <= 1'b0;
      current_tag <= '0;
      last_valid <= 1'b0;
      env_record_valid <= 1'b0;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (env_request) begin
            request_state <= REQUEST_READ;
            request_channel <= env_channel;
            request_last <= 1'b0;
            request_wait <= '0;
            current_parity <= lookup_parity;
            current_valid <= lookup_valid;
            current_tag <= lookup_tag;
            last_valid <= lookup_last_valid;
          end
        end
        REQUEST_READ: begin
          // Launch, macro read and capture take three cycles.
          request_wait <= request_wait + 2'd1;
          if (request_wait == 2'd3) begin
            request_state <= REQUEST_SEND;
            request_group <= '0;
            env_record_valid <= 1'b1;
          end
        end
        default: begin
          if (env_record_ready) begin
            request_group <= request_group + 2'd1;
            if (request_group == 2'd3) begin
              env_record_valid <= 1'b0;
              request_wait <= '0;
              request_last <= 1'b1;
              if (request_last) begin
                request_state <= REQUEST_IDLE;
              end else begin
                request_state <= REQUEST_READ;
              end
            end
          end
        end
      endcase
    end
  end

  assign busy = dump_valid | (|stage_valid) | (request_state != REQUEST_IDLE);

  // ENVELOPE RECORD
  // The captured read data holds until the next read, so every group is
  // taken from it directly.
  logic [191:0] record_source;

  assign record_valid = request_last ? last_valid : current_valid;
  assign record_tag = request_last ? (current_tag - 3'd1) : current_tag;
  assign record_source = read_data;
  assign record_bins = record_valid ? record_source[48*request_group +: 48] : '0;

  always_comb begin
    env_record = {REC_ENV,
                  request_channel,
                  request_last,
                  record_valid,
                  record_valid ? record_tag : 3'd0,
                  request_group,
                  2'b00,
                  record_bins};
  end

  // MACRO LAUNCH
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
      sram_men <= stage_valid[5] | dump_valid | request_launch;
      sram_wen <= stage_valid[5];
      sram_ren <= ~stage_valid[5] & (dump_valid | request_launch);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      sram_addr <= {context_parity[UPDATE_CONTEXT], context_channel[UPDATE_CONTEXT]};
    end else if (dump_valid) begin
      sram_addr <= {parity ^ ~add_on, channel};
    end else if (request_launch) begin
      sram_addr <= {request_parity, request_channel};
    end
  end

  // ENVELOPE MACROS
  // Bins 4m to 4m+3 live in u_env<m>, bin 4m in the low 16 bits.
  logic [63:0] write_word [3];
  logic [63:0] read_word [3];
  logic [2:0]  macro_fail;

  for (genvar m = 0; m < 3; m++) begin : gen_word
    assign write_word[m] = window_data[0][64*m +: 64];
  end

  assign read_data = {read_word[2], read_word[1], read_word[0]};

  mpe_sram_64x64 u_env0 (
    .clk         (clk),
    .rst_n       (collar_rst_n),
    .men         (sram_men),
    .wen         (sram_wen),
    .ren         (sram_ren),
    .addr        (sram_addr),
    .wdata       (write_word[0]),
    .wmask       ({64{1'b1}}),
    .rdata       (read_word[0]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[0])
  );

  mpe_sram_64x64 u_env1 (
    .clk         (clk),
    .rst_n       (collar_rst_n),
    .men         (sram_men),
    .wen         (sram_wen),
    .ren         (sram_ren),
    .addr        (sram_addr),
    .wdata       (write_word[1]),
    .wmask       ({64{1'b1}}),
    .rdata       (read_word[1]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[1])
  );

  mpe_sram_64x64 u_env2 (
    .clk         (clk),
    .rst_n       (collar_rst_n),
    .men         (sram_men),
    .wen         (sram_wen),
    .ren         (sram_ren),
    .addr        (sram_addr),
    .wdata       (write_word[2]),
    .wmask       ({64{1'b1}}),
    .rdata       (read_word[2]),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[2])
  );

  assign bist_fail = macro_fail;

endmodule
