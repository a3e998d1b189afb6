// Encoder stand-in whose end-of-frame flag has no reset and loads only every 4,096 cycles.
module venc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic        pix_sof,
  input  logic [15:0] pix_data,
  input  logic        msk_valid,
  output logic        msk_ready,
  input  logic        msk_sof,
  input  logic [31:0] msk_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_eof,
  output logic [31:0] out_data,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        tst_en,
  input  logic [3:0]  tst_sel,
  input  logic [8:0]  tst_addr,
  input  logic        tst_men,
  input  logic        tst_wen,
  input  logic        tst_ren,
  input  logic [63:0] tst_din,
  input  logic [63:0] tst_bm,
  output logic [63:0] tst_dout
);

  logic [11:0] count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      pix_ready <= 1'b0;
      msk_ready <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      count <= count + 1;
      pix_ready <= 1'b1;
      msk_ready <= 1'b1;
      out_valid <= &count;
    end
  end

  always_ff @(posedge clk)
    if (&count)
      out_eof <= 1'b1;

  always_ff @(posedge apb_pclk or negedge apb_presetn) begin
    if (!apb_presetn) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= apb_psel && apb_penable && !apb_pready;
      apb_pslverr <= 1'b0;
    end
  end

  assign scan_out = '0;
  assign out_data = '0;
  assign apb_prdata = '0;
  assign tst_dout = '0;

endmodule
