// 64-word by 64-bit single-port macro with its BIST collar and read capture.
module mpe_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,

  // Functional port
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata,

  // BIST bus
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] sram_dout;
  logic        sram_bist_en;
  logic        sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [5:0]  sram_bist_addr;
  logic [63:0] sram_bist_din;
  logic [63:0] sram_bist_mask;

  // MACRO
  RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (sram_bist_en),
    .A_BIST_MEN  (sram_bist_men),
    .A_BIST_WEN  (sram_bist_wen),
    .A_BIST_REN  (sram_bist_ren),
    .A_BIST_ADDR (sram_bist_addr),
    .A_BIST_DIN  (sram_bist_din),
    .A_BIST_BM   (sram_bist_mask)
  );

  // READ CAPTURE
  // No logic between A_DOUT and this register, because the macro's clock to
  // output leaves little of the cycle. It holds no reset since every reader
  // qualifies it with its own read flag.
  always_ff @(posedge clk) begin
    rdata <= sram_dout;
  end

  // BIST COLLAR
  mpe_bist_collar #(
    .ADDR_BITS (6)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .sram_bist_mask (sram_bist_mask),
    .rdata          (rdata)
  );

endmodule
