// Core side of the configuration handshake and the sequence that applies a transfer.
module mpe_cfg_sync
  import mpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Handshake with the ring domain
  input  logic         req,
  input  logic [123:0] held_data,
  output logic         ack,
  output logic         need,

  // Configuration and commands
  output mpe_cfg_t     cfg,
  output logic         core_open,
  output logic         record_hold,
  output logic         restart_valid,
  output logic [31:0]  restart_mask,
  output logic         thr_sweep,
  output logic         env_request,
  output logic [4:0]   env_channel,

  // Pipeline state
  input  logic         dump_busy,
  input  logic         cmc_busy,
  input  logic         env_transfer
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_APPLY,
    STATE_SWEEP,
    STATE_ENVELOPE
  } state_t;

  // A dump or measurement can still be accepted in the cycle after core_open
  // falls, because dmp_ready and meas_ready are registered. Its busy flag shows
  // one cycle later, so the busy inputs are read only from the third cycle on.
  localparam logic [1:0] DRAIN_WAIT = 2'd2;

  state_t      state;
  logic        req_sync;
  logic        capture;
  logic        reload;
  logic        req_dropped;
  logic [1:0]  drain_count;
  logic [3:0]  env_count;
  mpe_cfg_t    cfg_held;
  logic        env_staged;
  logic        thr_changed;
  logic        finish;

  mpe_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // HANDSHAKE
  // The core copies the update register when a request arrives while it is
  // idle, and acknowledges after the apply. A request that falls during the
  // apply was cut by a ring reset: it gets no acknowledge, and the request
  // that follows is taken as a new transfer.
  assign capture = (state == STATE_IDLE) & req_sync & ~ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      need <= 1'b1;
      reload <= 1'b0;
      req_dropped <= 1'b0;
    end else begin
      if (capture) begin
        need <= 1'b0;
        reload <= need;
      end
      if (capture) begin
        req_dropped <= 1'b0;
      end else if (state != STATE_IDLE && !req_sync) begin
        req_dropped <= 1'b1;
      end
      if (finish) begin
        ack <= req_sync & ~req_dropped;
      end else if (ack && !req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Commands copied at capture, qualified by it
  // The configuration fields are not copied: the apply state reads them from
  // the held data, which the ring keeps until the acknowledge. A ring reset
  // that cuts the transfer loads its defaults at least 10 ring cycles (68 core
  // cycles) after it asserts, and the apply state follows capture within about
  // 20 core cycles, because the drain waits for the dump and measurement
  // pipelines only, never for the results port. The commands are copied,
  // because the restart mask feeds clock gate enables and the envelope
  // request is used after the sweep.
  always_ff @(posedge clk) begin
    if (capture) begin
      restart_mask <= held_data[117:86];
      env_staged <= held_data[118];
      env_channel <= held_data[123:119];
    end
  end

  assign cfg_held = held_data[85:0];
  assign thr_changed = (cfg_held.thr_mean != cfg.thr_mean) | (cfg_held.thr_var != cfg.thr_var);

  // APPLY SEQUENCE
  // A reload after a core reset or BIST applies the configuration fields only.
  // cmc_busy is high from the cycle of thr_sweep on, so the sweep state can
  // follow the apply state directly.
  assign finish = ((state == STATE_SWEEP) & ~cmc_busy & (reload | ~env_staged))
                | ((state == STATE_ENVELOPE) & (env_count == 4'd8));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      cfg <= CFG_DEFAULT;
      core_open <= 1'b0;
      record_hold <= 1'b0;
      restart_valid <= 1'b0;
      thr_sweep <= 1'b0;
      env_request <= 1'b0;
      drain_count <= 2'd0;
      env_count <= 4'd0;
    end else begin
      restart_valid <= 1'b0;
      thr_sweep <= 1'b0;
      env_request <= 1'b0;
      unique case (state)
        STATE_IDLE: begin
          if (capture) begin
            core_open <= 1'b0;
            record_hold <= 1'b1;
            drain_count <= DRAIN_WAIT;
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (drain_count != 2'd0) begin
            drain_count <= drain_count - 2'd1;
          end else if (!dump_busy && !cmc_busy) begin
            state <= STATE_APPLY;
          end
        end
        STATE_APPLY: begin
          cfg <= cfg_held;
          restart_valid <= ~reload & (restart_mask != 32'd0);
          thr_sweep <= thr_changed;
          state <= STATE_SWEEP;
        end
        STATE_SWEEP: begin
          if (!cmc_busy) begin
            record_hold <= 1'b0;
            if (finish) begin
              core_open <= 1'b1;
              state <= STATE_IDLE;
            end else begin
              env_request <= 1'b1;
              env_count <= 4'd0;
              state <= STATE_ENVELOPE;
            end
          end
        end
        STATE_ENVELOPE: begin
          if (env_transfer) begin
            env_count <= env_count + 4'd1;
          end
          if (finish) begin
            core_open <= 1'b1;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
