// Single-port 512x64 SRAM with its clock gate, test port and read capture register.
module venc_sram_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FUNCTIONAL PORT
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,        // captured one cycle after the read

  // TEST PORT
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        test_clock_on,
  input  logic        men_block
);

  logic        men_gated;
  logic        bist_men_gated;
  logic        access;
  logic        macro_clk;
  logic        read_q;
  logic [63:0] macro_dout;

  // Every enable is forced low in scan shift and during test entry
  assign men_gated = men & ~men_block & ~scan_en;
  assign bist_men_gated = bist_men & ~scan_en;
  assign access = men_gated | bist_men_gated | test_clock_on;

  venc_clock_gate u_clock_gate (
    .clk     (clk),
    .rst_n   (1'b1),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (macro_clk)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (men_gated),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men_gated),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= bist_en ? (bist_men_gated & bist_ren) : (men_gated & ren);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else if (read_q) begin
      dout <= macro_dout;
    end
  end

endmodule
