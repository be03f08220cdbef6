// Reset synchronizer: asynchronous assert, release after two clock edges.
module mpe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // Scan test drives the reset straight from the pin so that it is controllable.
  assign rst_out_n = test_mode ? rst_in_n : second_q;

endmodule
