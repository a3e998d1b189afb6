// Two flops clocked through an AND cell, which no clock class covers.
module venc (clk, scan_en, enable, d, q);
 input clk;
 input scan_en;
 input enable;
 input [1:0] d;
 output [1:0] q;

 wire high;
 wire trunk_clock;
 wire and_clock;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_buf_8 clock_buffer (.A(clk), .X(trunk_clock));
 sg13g2_and2_1 clock_and (.A(trunk_clock), .B(enable), .X(and_clock));
 sg13g2_sdfrbpq_1 \u_dct.state[0]  (.Q(q[0]), .CLK(trunk_clock), .D(d[0]), .RESET_B(high), .SCD(q[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_dct.state[1]  (.Q(q[1]), .CLK(and_clock), .D(d[1]), .RESET_B(high), .SCD(d[0]), .SCE(scan_en));
endmodule
