// Register ring: shift, capture and update registers and the request side of the configuration handshake.
module mpe_ring
  import mpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Ring port
  input  logic         ring_sdi,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  output logic         ring_sdo,

  // Handshake with the core domain
  output logic [123:0] held_data,
  output logic         req,
  input  logic         ack,
  input  logic         need,
  input  logic         core_open
);

  localparam logic [123:0] HELD_DEFAULT = {38'd0, CFG_DEFAULT};

  logic [125:0] shift_q;
  logic [123:0] held_q;
  logic         load_defaults;
  logic         release_wait;
  logic         busy;
  logic         update_accept;
  logic         ack_sync;
  logic         need_sync;
  logic         open_sync;

  // SYNCHRONIZERS
  mpe_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  mpe_sync u_need_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (need),
    .q     (need_sync)
  );

  mpe_sync u_open_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_open),
    .q     (open_sync)
  );

  // TRANSFER CONTROL
  // load_defaults is high only up to the first edge after reset, where the
  // defaults are loaded and every command is ignored.
  assign busy = req | release_wait;
  assign update_accept = ring_update & ~busy & ~load_defaults;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_defaults <= 1'b1;
      req <= 1'b0;
      release_wait <= 1'b0;
    end else begin
      load_defaults <= 1'b0;
      if (req) begin
        if (ack_sync) begin
          req <= 1'b0;
          release_wait <= 1'b1;
        end
      end else if (release_wait) begin
        if (!ack_sync) begin
          release_wait <= 1'b0;
        end
      end else if (load_defaults || update_accept || need_sync) begin
        req <= 1'b1;
      end
    end
  end

  // UPDATE REGISTER
  // Held data has no reset: the core may still be copying it when a ring reset
  // asserts, so it keeps its contents through the reset and changes only
  // while req and the returned ack are low. The synchronized reset is read as
  // data here so that the defaults load at the first edge after it and not before.
  always_ff @(posedge clk) begin
    if (load_defaults && rst_n) begin
      held_q <= HELD_DEFAULT;
    end else if (update_accept) begin
      held_q <= shift_q[123:0];
    end else if (release_wait && !ack_sync) begin
      held_q[123:86] <= 38'd0;
    end
  end

  assign held_data = held_q;

  // SHIFT REGISTER
  // Update wins over capture and capture over shift, also when the update is ignored.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= 126'd0;
    end else if (!load_defaults && !ring_update) begin
      if (ring_capture) begin
        shift_q <= {open_sync, busy, held_q};
      end else if (ring_shift) begin
        shift_q <= {ring_sdi, shift_q[125:1]};
      end
    end
  end

  assign ring_sdo = shift_q[0];

endmodule
