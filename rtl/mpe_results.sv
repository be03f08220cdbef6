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
  input  logic        loop_record_load,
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
  // loop's record register and the buffer hold every loop record even while
  // the output register carries another record. LIMIT is ceil(8 / slot) + 1,
  // enough for one dump per slot.
  localparam int LIMIT = (8 + PASSES - 1) / PASSES + 1;
  localparam int DEPTH = LIMIT - 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(LIMIT + 1);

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

  // LOOP RECORD REGISTER
  logic                     loop_held;    // loop_record holds a record not yet taken or moved to the buffer
  logic                     loop_take;

  // CMC SLOT
  logic                     cmc_valid;
  logic [63:0]              cmc_data;
  logic                     cmc_clk;
  logic                     cmc_take;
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
  logic [CREDIT_BITS-1:0]   outstanding;
  logic [CREDIT_BITS-1:0]   outstanding_now;
  logic                     loop_transfer;

  // SELECTION
  // The choice uses registered state only. res_ready reaches just the load
  // enables and the envelope unit's record step, because it arrives late in
  // the cycle.
  assign buffer_empty = (buffer_count == '0);
  assign pick_buffer = ~buffer_empty;
  assign pick_loop = buffer_empty & loop_held;
  assign pick_cmc = buffer_empty & ~loop_held & cmc_valid;
  assign pick_env = buffer_empty & ~loop_held & ~cmc_valid & env_record_valid;
  assign pick_any = pick_buffer | pick_loop | pick_cmc | pick_env;

  always_comb begin
    if (pick_buffer) begin
      pick_data = buffer_data[buffer_head];
    end else if (pick_loop) begin
      pick_data = loop_record;
    end else if (pick_cmc) begin
      pick_data = cmc_data;
    end else begin
      pick_data = env_record;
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

  // LOOP RECORD REGISTER
  // The newest loop record waits in the loop's own register. It goes to the
  // output register once no older one waits, and moves into the buffer at the
  // edge where the next record replaces it. The buffer is therefore empty
  // whenever the register holds no record.
  assign loop_take = out_load & pick_loop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_held <= 1'b0;
    end else begin
      loop_held <= loop_record_load | (loop_held & ~loop_take);
    end
  end

  // LOOP BUFFER
  assign buffer_pop = out_load & pick_buffer;
  assign buffer_push = loop_record_load & loop_held & ~loop_take;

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

  // Buffer entries, qualified by the head, tail and count. The loop record
  // register is copied into the tail entry, which is always free, at every
  // edge where it takes a new record, and the tail moves on only if the
  // copied record waits. The gate enables then come from registers alone,
  // without res_ready.
  for (genvar i = 0; i < DEPTH; i++) begin : gen_buffer
    assign buffer_load[i] = loop_record_load & (buffer_tail == POINTER_BITS'(i));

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

  // CMC SLOT
  // The CMC unit can form its next record while the slot holds one. An
  // envelope record is taken straight from the envelope unit, which holds it
  // until it is taken.
  assign cmc_take = out_load & pick_cmc;
  assign env_take = out_load & pick_env;
  assign cmc_record_ready = ~cmc_valid;
  assign env_record_ready = env_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmc_valid <= 1'b0;
    end else begin
      if (cmc_record_valid && !cmc_valid) begin
        cmc_valid <= 1'b1;
      end else if (cmc_take) begin
        cmc_valid <= 1'b0;
      end
    end
  end

  mpe_clock_gate u_cmc_gate (
    .clk         (clk),
    .enable      (cmc_record_valid & ~cmc_valid),
    .test_enable (test_enable),
    .gated_clk   (cmc_clk)
  );

  // Slot data, qualified by cmc_valid
  always_ff @(posedge cmc_clk) begin
    cmc_data <= cmc_record;
  end

  // OUTSTANDING LOOP RECORDS
  // The count in this cycle includes the dump in the intake register, and
  // the registered dmp_ready of the next cycle follows from it.
  assign loop_transfer = res_valid & res_ready & out_is_loop;
  assign outstanding_now = outstanding + CREDIT_BITS'(dump_valid);
  assign loop_credit = (outstanding_now < CREDIT_BITS'(LIMIT));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding_now - CREDIT_BITS'(loop_transfer);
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
