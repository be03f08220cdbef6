// Dump intake register, slot phase and dump-port handshake.
module mpe_intake
  import mpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         core_open,
  input  logic         loop_credit,

  // Dump port
  input  logic         dmp_valid,
  output logic         dmp_ready,
  input  logic [607:0] dmp_data,

  output logic         dump_valid,   // the intake register holds a dump accepted at the last edge
  output logic [1:0]   phase,
  output logic         pass_valid,   // the lanes run the passes of an accepted dump

  // Intake register fields
  output logic [575:0] bin_data,
  output logic [11:0]  prompt_i,
  output logic [11:0]  prompt_q,
  output logic [4:0]   channel,
  output logic [2:0]   tag
);

  logic         accept;
  logic         intake_clk;
  logic [607:0] intake;

  assign accept = dmp_valid & dmp_ready;

  // SLOT PHASE
  // Reset to the last phase, so that the edge that ends the reset starts phase 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'(PASSES - 1);
    end else if (phase == 2'(PASSES - 1)) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // HANDSHAKE
  // dmp_ready is a flop that is high only in phase 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dmp_ready <= 1'b0;
      dump_valid <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      dmp_ready <= (phase == 2'(PASSES - 1)) & core_open & loop_credit;
      dump_valid <= accept;
      if (phase == 2'd0) begin
        pass_valid <= accept;
      end
    end
  end

  // INTAKE REGISTER
  // The gate opens on every ready cycle, so the register also loads when no
  // dump is offered. dmp_valid is too late for the gate enable, and every
  // reader qualifies the register with dump_valid or pass_valid. No reset.
  mpe_clock_gate u_gate (
    .clk         (clk),
    .enable      (dmp_ready),
    .test_enable (test_enable),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake <= dmp_data;
  end

  assign bin_data = intake[575:0];
  assign prompt_i = intake[587:576];
  assign prompt_q = intake[599:588];
  assign channel = intake[604:600];
  assign tag = intake[607:605];

endmodule
