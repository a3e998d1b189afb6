// Two-port 256x32 SRAM with its clock gate and test port; read data leaves unregistered.
module venc_sram_2p (
  input  logic        clk,
  input  logic        scan_en,

  // PORT A
  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout,

  // PORT B
  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,
  output logic [31:0] b_dout,

  // TEST PORT
  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        b_bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  input  logic        test_clock_on,
  input  logic        men_block
);

  logic a_men_gated;
  logic b_men_gated;
  logic a_bist_men_gated;
  logic b_bist_men_gated;
  logic access;
  logic macro_clk;

  // Every enable is forced low in scan shift and during test entry
  assign a_men_gated = a_men & ~men_block & ~scan_en;
  assign b_men_gated = b_men & ~men_block & ~scan_en;
  assign a_bist_men_gated = a_bist_men & ~scan_en;
  assign b_bist_men_gated = b_bist_men & ~scan_en;
  assign access = a_men_gated | b_men_gated | a_bist_men_gated | b_bist_men_gated | test_clock_on;

  venc_clock_gate u_clock_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (a_men_gated),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men_gated),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm),
    .B_CLK       (macro_clk),
    .B_MEN       (b_men_gated),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (macro_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men_gated),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   (bist_bm)
  );

endmodule
