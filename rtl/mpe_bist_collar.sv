// BIST collar of one macro: launches the shared BIST bus and compares read data.
module mpe_bist_collar #(
  parameter int ADDR_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // BIST bus
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_expect,
  input  logic                 bist_clear,
  output logic                 bist_fail,

  // Macro BIST port
  output logic                 sram_bist_en,
  output logic                 sram_bist_men,
  output logic                 sram_bist_wen,
  output logic                 sram_bist_ren,
  output logic [ADDR_BITS-1:0] sram_bist_addr,
  output logic [63:0]          sram_bist_din,
  output logic [63:0]          sram_bist_mask,

  // Captured read data of the wrapper
  input  logic [63:0]          rdata
);

  logic                 in_range;
  logic                 en_q;
  logic                 men_q;
  logic                 wen_q;
  logic                 ren_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic                 data_q;
  logic [1:0]           check_q;    // read flag, one bit per cycle of macro and capture delay
  logic [2:0]           expect_q;   // expected word, launched and then delayed like check_q
  logic                 fail_q;

  // ADDRESS RANGE
  if (ADDR_BITS < 8) begin : gen_narrow
    assign in_range = (bist_addr[7:ADDR_BITS] == '0);
  end else begin : gen_full
    assign in_range = 1'b1;
  end

  // LAUNCH REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      en_q <= bist_en;
      men_q <= bist_men & in_range;
      wen_q <= bist_wen & in_range;
      ren_q <= bist_ren & in_range;
    end
  end

  // Address and data reach only the macro, which ignores them while men_q is low.
  always_ff @(posedge clk) begin
    addr_q <= bist_addr[ADDR_BITS-1:0];
    data_q <= bist_data;
  end

  assign sram_bist_en = en_q;
  assign sram_bist_men = men_q;
  assign sram_bist_wen = wen_q;
  assign sram_bist_ren = ren_q;
  assign sram_bist_addr = addr_q;
  assign sram_bist_din = {64{data_q}};
  assign sram_bist_mask = {64{1'b1}};

  // COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 2'b00;
      expect_q <= 3'b000;
    end else begin
      check_q <= {check_q[0], men_q & ren_q & ~wen_q};
      expect_q <= {expect_q[1:0], bist_expect};
    end
  end

  // The fail bit has no reset, because the TAP can still read it for two ring
  // edges after a core reset clears done. A run clears it long after done falls.
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (check_q[1] && (rdata != {64{expect_q[2]}})) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
