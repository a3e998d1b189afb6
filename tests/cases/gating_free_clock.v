// Ten flops of which only two sit behind a clock gate.
module venc (clk, scan_en, enable, d, q);
 input clk;
 input scan_en;
 input enable;
 input [9:0] d;
 output [9:0] q;

 wire high;
 wire gated_clock;
 wire free_clock;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_slgcp_1 clock_gate (.GCLK(gated_clock), .GATE(enable), .CLK(clk), .SCE(scan_en));
 sg13g2_buf_8 clock_buffer (.A(clk), .X(free_clock));

 sg13g2_sdfrbpq_1 gated_0 (.Q(q[0]), .CLK(gated_clock), .D(d[0]), .RESET_B(high), .SCD(d[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 gated_1 (.Q(q[1]), .CLK(gated_clock), .D(d[1]), .RESET_B(high), .SCD(q[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 free_2 (.Q(q[2]), .CLK(free_clock), .D(d[2]), .RESET_B(high), .SCD(q[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 free_3 (.Q(q[3]), .CLK(free_clock), .D(d[3]), .RESET_B(high), .SCD(q[2]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 free_4 (.Q(q[4]), .CLK(free_clock), .D(d[4]), .RESET_B(high), .SCD(q[3]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 free_5 (.Q(q[5]), .CLK(free_clock), .D(d[5]), .RESET_B(high), .SCD(q[4]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 free_6 (.Q(q[6]), .CLK(free_clock), .D(d[6]), .RESET_B(high), .SCD(q[5]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 free_7 (.Q(q[7]), .CLK(free_clock), .D(d[7]), .RESET_B(high), .SCD(q[6]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 free_8 (.Q(q[8]), .CLK(free_clock), .D(d[8]), .RESET_B(high), .SCD(q[7]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 free_9 (.Q(q[9]), .CLK(free_clock), .D(d[9]), .RESET_B(high), .SCD(q[8]), .SCE(scan_en));
endmodule
