// Two gated flops and a spare flop whose reset pin no tie cell drives.
module venc (clk, scan_en, enable, d, q);
 input clk;
 input scan_en;
 input enable;
 input [1:0] d;
 output [1:0] q;

 wire high;
 wire gated_clock;
 wire spare_low;
 wire spare_open;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_slgcp_1 clock_gate (.GCLK(gated_clock), .GATE(enable), .CLK(clk), .SCE(scan_en));

 sg13g2_sdfrbpq_1 gated_0 (.Q(q[0]), .CLK(gated_clock), .D(d[0]), .RESET_B(high), .SCD(d[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 gated_1 (.Q(q[1]), .CLK(gated_clock), .D(d[1]), .RESET_B(high), .SCD(q[0]), .SCE(scan_en));

 sg13g2_tielo spare_0100_0100_tielo_0 (.L_LO(spare_low));
 sg13g2_sdfrbpq_1 spare_0100_0100_sdfrbpq_1_0 (.CLK(spare_low), .D(spare_low), .RESET_B(spare_open), .SCD(spare_low), .SCE(spare_low));
endmodule
