// Results port: loop, CMC and envelope records merged into one output register.
module mpe_results
  import mpe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Loop records and dump credit
  input  logic        dump_valid,
  output logic        loop_credit,
  input  logic        loop_record_valid,
  input  logic [63:0] loop_record,

  // CMC records
  input  logic        cmc_record_valid,
  input  logic [63:0] cmc_record,
  output logic        cmc_record_ready,

  // Envelope records
  input  logic        env_record_valid,
  input  logic [63:0] env_record,
  output logic        env_record_ready,
  output logic        env_transfer,

  // Results port
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data
);

  // Dumps are taken while fewer than LIMIT loop records are outstanding, so the
  // buffer holds every loop record even while the output register carries
  // another record. LIMIT is ceil(8 / slot) + 1, enough for one dump per slot.
  localparam int LIMIT = (8 + PASSES - 1) / PASSES + 1;
  localparam int DEPTH = LIMIT;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // LOOP BUFFER
  logic [63:0]              buffer_data [DEPTH];
  logic [DEPTH-1:0]         buffer_clk;
  logic [DEPTH-1:0]         buffer_load;
  logic [POINTER_BITS-1:0]  buffer_head;
  logic [POINTER_BITS-1:0]  buffer_tail;
  logic [COUNT_BITS-1:0]    buffer_count;
  logic                     buffer_empty;
  logic                     buffer_push;
  logic                     buffer_pop;

  // SLOTS
  logic                     cmc_valid;
  logic [63:0]              cmc_data;
  logic                     cmc_clk;
  logic                     cmc_take;
  logic                     env_valid;
  logic [63:0]              env_data;
  logic                     env_clk;
  logic                     env_take;

  // OUTPUT REGISTER
  logic                     out_load;
  logic                     out_is_loop;
  logic                     out_is_env;
  logic                     pick_buffer;
  logic                     pick_loop;
  logic                     pick_cmc;
  logic                     pick_env;
  logic                     pick_any;
  logic [63:0]              pick_data;

  // CREDIT
  logic [COUNT_BITS-1:0]    outstanding;
  logic [COUNT_BITS-1:0]    outstanding_now;
  logic                     loop_transfer;

  // SELECTION
  // The choice uses registered state and loop_record_valid only. res_ready
  // reaches just the load enables, because it arrives late in the cycle.
  assign buffer_empty = (buffer_count == '0);
  assign pick_buffer = ~buffer_empty;
  assign pick_loop = buffer_empty & loop_record_valid;
  assign pick_cmc = buffer_empty & ~loop_record_valid & cmc_valid;
  assign pick_env = buffer_empty & ~loop_record_valid & ~cmc_valid & env_valid;
  assign pick_any = pick_buffer | pick_loop | pick_cmc | pick_env;

  always_comb begin
    if (pick_buffer) begin
      pick_data = buffer_data[buffer_head];
    end else if (pick_loop) begin
      pick_data = loop_record;
    end else if (pick_cmc) begin
      pick_data = cmc_data;
    end else begin
      pick_data = env_data;
    end
  end

  assign out_load = res_ready | ~res_valid;

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data <= 64'd0;
    end else if (out_load && pick_any) begin
      res_data <= pick_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      out_is_loop <= 1'b0;
      out_is_env <= 1'b0;
    end else if (out_load) begin
      res_valid <= pick_any;
      out_is_loop <= pick_buffer | pick_loop;
      out_is_env <= pick_env;
    end
  end

  // LOOP BUFFER
  // A loop record goes straight to the output register only when no older one waits.
  assign buffer_pop = out_load & pick_buffer;
  assign buffer_push = loop_record_valid & ~(out_load & pick_loop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_pop) begin
        buffer_head <= (buffer_head == POINTER_BITS'(DEPTH - 1)) ? '0 : buffer_head + 1'b1;
      end
      if (buffer_push) begin
        buffer_tail <= (buffer_tail == POINTER_BITS'(DEPTH - 1)) ? '0 : buffer_tail + 1'b1;
      end
      if (buffer_push && !buffer_pop) begin
        buffer_count <= buffer_count + 1'b1;
      end else if (buffer_pop && !buffer_push) begin
        buffer_count <= buffer_count - 1'b1;
      end
    end
  end

  // Buffer entries, qualified by the head, tail and count. Every loop record
  // is written into the tail entry, which is always free, and the tail moves
  // on only if the record waits. The gate enables then come from registers
  // alone, without res_ready.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_buffer
    assign buffer_load[i] = loop_record_valid & (buffer_tail == POINTER_BITS'(i));

    mpe_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_load[i]),
      .test_enable (test_enable),
      .gated_clk   (buffer_clk[i])
    );

    logic [63:0] entry;

    always_ff @(posedge buffer_clk[i]) begin
      entry <= loop_record;
    end

    assign buffer_data[i] = entry;
  end

  // CMC AND ENVELOPE SLOTS
  assign cmc_take = out_load & pick_cmc;
  assign env_take = out_load & pick_env;
  assign cmc_record_ready = ~cmc_valid;
  assign env_record_ready = ~env_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmc_valid <= 1'b0;
      env_valid <= 1'b0;
    end else begin
      if (cmc_record_valid && !cmc_valid) begin
        cmc_valid <= 1'b1;
      end else if (cmc_take) begin
        cmc_valid <= 1'b0;
      end
      if (env_record_valid && !env_valid) begin
        env_valid <= 1'b1;
      end else if (env_take) begin
        env_valid <= 1'b0;
      end
    end
  end

  mpe_clock_gate u_cmc_gate (
    .clk         (clk),
    .enable      (cmc_record_valid & ~cmc_valid),
    .test_enable (test_enable),
    .gated_clk   (cmc_clk)
  );

  mpe_clock_gate u_env_gate (
    .clk         (clk),
    .enable      (env_record_valid & ~env_valid),
    .test_enable (test_enable),
    .gated_clk   (env_clk)
  );

  // Slot data, qualified by cmc_valid and env_valid
  always_ff @(posedge cmc_clk) begin
    cmc_data <= cmc_record;
  end

  always_ff @(posedge env_clk) begin
    env_data <= env_record;
  end

  // OUTSTANDING LOOP RECORDS
  // The count in this cycle includes the dump in the intake register, and
  // the registered dmp_ready of the next cycle follows from it.
  assign loop_transfer = res_valid & res_ready & out_is_loop;
  assign outstanding_now = outstanding + COUNT_BITS'(dump_valid);
  assign loop_credit = (outstanding_now < COUNT_BITS'(LIMIT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_now - COUNT_BITS'(loop_transfer);
    end
  end

  // Envelope transfers, counted by the configuration sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      env_transfer <= 1'b0;
    end else begin
      env_transfer <= res_valid & res_ready & out_is_env;
    end
  end

endmodule
