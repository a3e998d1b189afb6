// Two chains, one flop with its scan enable tied low and one driving an SRAM enable in shift.
module venc (clk, rst_n, scan_en, test_mode, scan_in, scan_out, pix_valid, pix_ready, pix_sof, pix_data,
    msk_valid, msk_ready, msk_sof, msk_data, out_valid, out_ready, out_eof, out_data, apb_pclk, apb_presetn,
    apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, tst_en,
    tst_sel, tst_addr, tst_men, tst_wen, tst_ren, tst_din, tst_bm, tst_dout);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input pix_valid;
 output pix_ready;
 input pix_sof;
 input [15:0] pix_data;
 input msk_valid;
 output msk_ready;
 input msk_sof;
 input [31:0] msk_data;
 output out_valid;
 input out_ready;
 output out_eof;
 output [31:0] out_data;
 input apb_pclk;
 input apb_presetn;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [11:0] apb_paddr;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 input tst_en;
 input [3:0] tst_sel;
 input [8:0] tst_addr;
 input tst_men;
 input tst_wen;
 input tst_ren;
 input [63:0] tst_din;
 input [63:0] tst_bm;
 output [63:0] tst_dout;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire low;
 wire high;
 wire chain_in_0;
 wire flop_0;
 wire flop_1;
 wire flop_2;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));

 sg13g2_buf_2 scan_in_buffer_0 (.A(scan_in[0]), .X(chain_in_0));
 sg13g2_sdfrbpq_1 first_flop (.Q(flop_0), .CLK(clk), .D(low), .RESET_B(high), .SCD(chain_in_0), .SCE(scan_en));
 sg13g2_sdfrbpq_1 second_flop (.Q(flop_1), .CLK(clk), .D(low), .RESET_B(high), .SCD(flop_0), .SCE(low));
 sg13g2_buf_2 scan_out_buffer_0 (.A(flop_1), .X(scan_out[0]));

 sg13g2_sdfrbpq_1 enable_flop (.Q(flop_2), .CLK(apb_pclk), .D(low), .RESET_B(high), .SCD(scan_in[1]), .SCE(scan_en));
 assign scan_out[1] = flop_2;

 RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (.A_CLK(clk), .A_MEN(flop_2), .A_WEN(low), .A_REN(high),
    .A_ADDR({9{low}}), .A_DIN({64{low}}), .A_DLY(high), .A_BM({64{low}}), .A_BIST_CLK(clk), .A_BIST_EN(low),
    .A_BIST_MEN(low), .A_BIST_WEN(low), .A_BIST_REN(low), .A_BIST_ADDR({9{low}}), .A_BIST_DIN({64{low}}),
    .A_BIST_BM({64{low}}));

 assign pix_ready = 1'b0;
 assign msk_ready = 1'b0;
 assign out_valid = 1'b0;
 assign out_eof = 1'b0;
 assign out_data = 32'h0;
 assign apb_prdata = 32'h0;
 assign apb_pready = 1'b0;
 assign apb_pslverr = 1'b0;
 assign tst_dout = 64'h0;
endmodule
