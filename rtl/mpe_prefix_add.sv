// Kogge-Stone adder for the sums that must finish early in their cycle.
module mpe_prefix_add #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // PREFIX LEVELS
  // Every level is kept as a net of its own. Without that, the area-oriented
  // mapping folds the tree back into a carry chain of about two gates a bit,
  // which is as slow as a plain + of the same width.
  (* keep *) logic [WIDTH-1:0] carry_generate [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] carry_propagate [LEVELS+1];

  always_comb begin
    carry_generate[0] = a & b;
    carry_propagate[0] = a ^ b;
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << level)) begin
          carry_generate[level+1][i] = carry_generate[level][i] | (carry_propagate[level][i] & carry_generate[level][i - (1 << level)]);
          carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][i - (1 << level)];
        end else begin
          carry_generate[level+1][i] = carry_generate[level][i];
          carry_propagate[level+1][i] = carry_propagate[level][i];
        end
      end
    end
  end

  // SUM
  assign sum = carry_propagate[0] ^ {carry_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
