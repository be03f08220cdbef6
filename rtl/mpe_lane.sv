// Bin lane: early-minus-late power of its own bins, one bin per cycle.
module mpe_lane
  import mpe_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic [3:0]             bin_i,
  input  logic [3:0]             bin_j,

  input  logic [1:0]             phase,
  input  logic                   pass_valid,
  input  logic [48*PASSES-1:0]   bin_data,

  // Stage 1, carry-save: carry vector [51:26], sum vector [25:0]
  output logic [51:0]            early_power,
  output logic [51:0]            late_power,

  // Stage 2
  output logic signed [24:0]     power_diff,
  output logic [3:0]             diff_bin
);

  localparam int FIRST = LANE * PASSES;

  // PASS ORDER
  // Bin i first and bin j next where the lane owns them, then the rest in
  // ascending order. The configuration is stable while dumps are in flight.
  logic [3:0] limit_i;
  logic [3:0] limit_j;
  logic [4:0] offset_i;    // wraps above 15 for a bin below the lane
  logic [4:0] offset_j;
  logic [1:0] local_i;
  logic [1:0] local_j;
  logic       own_i;
  logic       own_j;
  logic [1:0] order [PASSES];

  assign limit_i = (bin_i > 4'd11) ? 4'd11 : bin_i;
  assign limit_j = (bin_j > 4'd11) ? 4'd11 : bin_j;
  assign offset_i = 5'(limit_i) - 5'(FIRST);
  assign offset_j = 5'(limit_j) - 5'(FIRST);
  assign local_i = offset_i[1:0];
  assign local_j = offset_j[1:0];
  assign own_i = offset_i < 5'(PASSES);
  assign own_j = (offset_j < 5'(PASSES)) && (limit_j != limit_i);

  always_comb begin
    int n;
    n = 0;
    for (int k = 0; k < PASSES; k++) begin
      order[k] = 2'(k);
    end
    if (own_i) begin
      order[n] = local_i;
      n = n + 1;
    end
    if (own_j) begin
      order[n] = local_j;
      n = n + 1;
    end
    for (int b = 0; b < PASSES; b++) begin
      if (!(own_i && (offset_i == 5'(b))) && !(own_j && (offset_j == 5'(b)))) begin
        order[n] = 2'(b);
        n = n + 1;
      end
    end
  end

  // PASS SELECT
  // Pass k runs in the cycle of phase k+1, so the select for the next cycle
  // is the order entry of the current phase. One-hot copies drive the bin
  // multiplexer in front of the squares, one copy for each 12-bit field, so
  // that no select register drives more than 12 multiplexer gates. With a
  // single copy, synthesis decoded the binary select in front of all 48 bits
  // and placement reached the gates through five buffers (2.1 ns of the
  // worst placed path). The copies are kept apart from each other and from
  // the binary select.
  localparam int FIELDS = 4;    // EI, EQ, LI, LQ

  logic [1:0]        select;
  logic [PASSES-1:0] select_hot [FIELDS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= order[phase];
    end
  end

  for (genvar f = 0; f < FIELDS; f++) begin : gen_select_hot
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        select_hot[f] <= '0;
      end else begin
        select_hot[f] <= PASSES'(1) << order[phase];
      end
    end
  end

  // STAGE 1: SQUARES
  // Each sum of two squares is built from bit products and left in
  // carry-save form, so the carry-propagate add moves to stage 2. For
  // x = u - 2048 s, x*x = u*u - 4096 s u + 2^22 s, with u*u folded on its
  // diagonal and -4096 s u added inverted. The constants of the inversions
  // are left out, because every use takes the early pair minus the late
  // pair, where they cancel. The rows are 26 bits wide, so that difference
  // is exact modulo 2^26.
  localparam int ROWS = 24;

  function automatic logic [25:0] square_row(input logic [11:0] x, input int r);
    logic [25:0] row;
    row = '0;
    if (r < 11) begin
      row[2*r] = x[r];
      for (int j = r + 1; j < 11; j++) begin
        row[r+j+1] = x[r] & x[j];
      end
      if (r == 10) begin
        row[22] = x[11];
      end
    end else begin
      for (int j = 0; j < 11; j++) begin
        row[12+j] = ~(x[11] & x[j]);
      end
    end
    return row;
  endfunction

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

  localparam int LEVELS = tree_levels(ROWS);

  logic        square_clk;
  logic [47:0] bin_fields;    // EI, EQ, LI, LQ of the pass
  logic [3:0]  square_bin;

  always_comb begin
    bin_fields = '0;
    for (int f = 0; f < FIELDS; f++) begin
      for (int k = 0; k < PASSES; k++) begin
        bin_fields[12*f +: 12] = bin_fields[12*f +: 12] | ({12{select_hot[f][k]}} & bin_data[48*k + 12*f +: 12]);
      end
    end
  end

  // Carry-save pair of one sum of two squares, carry vector above the sum
  // vector
  function automatic logic [51:0] square_pair(input logic [11:0] x, input logic [11:0] y);
    logic [25:0] rows [ROWS];
    logic [25:0] a;
    logic [25:0] b;
    logic [25:0] c;
    int          count;
    int          groups;
    for (int r = 0; r < 12; r++) begin
      rows[r] = square_row(x, r);
      rows[12+r] = square_row(y, r);
    end
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = count / 3;
      // Rows are rewritten in place from the front, behind the rows still
      // to be read.
      for (int g = 0; g < ROWS / 3; g++) begin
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

  mpe_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (pass_valid),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  // Pass registers load only in pass cycles and are read in their own
  // cycle, so they need no reset.
  always_ff @(posedge square_clk) begin
    early_power <= square_pair(bin_fields[11:0], bin_fields[23:12]);
    late_power <= square_pair(bin_fields[35:24], bin_fields[47:36]);
    square_bin <= 4'(FIRST) + 4'(select);
  end

  // STAGE 2: DIFFERENCE
  logic diff_enable;
  logic diff_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_enable <= 1'b0;
    end else begin
      diff_enable <= pass_valid;
    end
  end

  mpe_clock_gate u_diff_gate (
    .clk         (clk),
    .enable      (diff_enable),
    .test_enable (test_enable),
    .gated_clk   (diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    power_diff <= 25'(early_power[25:0] + early_power[51:26] - late_power[25:0] - late_power[51:26]);
    diff_bin <= square_bin;
  end

endmodule
