// Strobe discriminator e = 2 D(i) - D(j) from the lanes' pass registers.
module mpe_disc
  import mpe_pkg::*;
(
  input  logic                      clk,

  input  logic [3:0]                bin_i,
  input  logic [3:0]                bin_j,

  input  logic [LANES*52-1:0]       early_power,    // carry-save, {carry, sum}
  input  logic [LANES*52-1:0]       late_power,
  input  logic [LANES*25-1:0]       power_diff,

  output logic signed [25:0]        error
);

  // LANE CHOICE
  // In the cycle after A+2 every lane holds pass 0 in stage 2 and pass 1 in
  // stage 1. Bin i is always a pass 0. Bin j is a pass 0 too unless it
  // shares a lane with bin i, and then it is taken from the squares. The
  // choice is decoded from the configuration, which is stable while dumps
  // are in flight, and registered so that the cycle starts from flops.
  logic [3:0]       limit_i;
  logic [3:0]       limit_j;
  logic [4:0]       offset_i [LANES];
  logic [4:0]       offset_j [LANES];
  logic [LANES-1:0] own_i;
  logic [LANES-1:0] own_j;
  logic [LANES-1:0] lane_i;
  logic [LANES-1:0] lane_j;
  logic             j_in_stage2;

  assign limit_i = (bin_i > 4'd11) ? 4'd11 : bin_i;
  assign limit_j = (bin_j > 4'd11) ? 4'd11 : bin_j;

  for (genvar l = 0; l < LANES; l++) begin : gen_offset
    assign offset_i[l] = 5'(limit_i) - 5'(l * PASSES);
    assign offset_j[l] = 5'(limit_j) - 5'(l * PASSES);
    assign own_i[l] = offset_i[l] < 5'(PASSES);
    assign own_j[l] = offset_j[l] < 5'(PASSES);
  end

  always_ff @(posedge clk) begin
    lane_i <= own_i;
    lane_j <= own_j;
    j_in_stage2 <= (limit_i == limit_j) || ((own_i & own_j) == '0);
  end

  // BIN SELECT
  logic [24:0] diff_i;
  logic [24:0] diff_j;
  logic [51:0] early_j;
  logic [51:0] late_j;

  always_comb begin
    diff_i = '0;
    diff_j = '0;
    early_j = '0;
    late_j = '0;
    for (int l = 0; l < LANES; l++) begin
      diff_i = diff_i | ({25{lane_i[l]}} & power_diff[25*l +: 25]);
      diff_j = diff_j | ({25{lane_j[l]}} & power_diff[25*l +: 25]);
      early_j = early_j | ({52{lane_j[l]}} & early_power[52*l +: 52]);
      late_j = late_j | ({52{lane_j[l]}} & late_power[52*l +: 52]);
    end
  end

  // COMBINE
  // One sum of five terms: 2 D(i) - D(j), or 2 D(i) minus the early pair
  // plus the late pair. The early pair minus the late pair is exact modulo
  // 2^26.
  logic [25:0] minus_sum;
  logic [25:0] minus_carry;
  logic [25:0] plus_sum;
  logic [25:0] plus_carry;

  assign minus_sum = j_in_stage2 ? 26'($signed(diff_j)) : early_j[25:0];
  assign minus_carry = j_in_stage2 ? 26'd0 : early_j[51:26];
  assign plus_sum = j_in_stage2 ? 26'd0 : late_j[25:0];
  assign plus_carry = j_in_stage2 ? 26'd0 : late_j[51:26];

  // Three carry-save levels, then one carry-propagate add. The two minus
  // terms enter inverted, and the two ones that complete them go into the
  // free low bits of the first two carry vectors.
  logic [25:0] double_i;
  logic [25:0] level1_sum;
  logic [25:0] level1_majority;
  logic [25:0] level1_carry;
  logic [25:0] level2_sum;
  logic [25:0] level2_majority;
  logic [25:0] level2_carry;
  logic [25:0] level3_sum;
  logic [25:0] level3_majority;
  logic [25:0] level3_carry;
  logic [25:0] error_sum;

  function automatic logic [25:0] majority(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  assign double_i = {diff_i, 1'b0};
  assign level1_sum = double_i ^ ~minus_sum ^ ~minus_carry;
  assign level1_majority = majority(double_i, ~minus_sum, ~minus_carry);
  assign level1_carry = {level1_majority[24:0], 1'b1};
  assign level2_sum = level1_sum ^ level1_carry ^ plus_sum;
  assign level2_majority = majority(level1_sum, level1_carry, plus_sum);
  assign level2_carry = {level2_majority[24:0], 1'b1};
  assign level3_sum = level2_sum ^ level2_carry ^ plus_carry;
  assign level3_majority = majority(level2_sum, level2_carry, plus_carry);
  assign level3_carry = {level3_majority[24:0], 1'b0};

  mpe_prefix_add #(
    .WIDTH (26)
  ) u_error_sum (
    .a   (level3_sum),
    .b   (level3_carry),
    .sum (error_sum)
  );

  always_ff @(posedge clk) begin
    error <= error_sum;
  end

endmodule
