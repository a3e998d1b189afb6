// Two lane operand flops behind a clock gate, for activity files of a busy idle run.
module venc (clk, scan_en, enable, d, q);
 input clk;
 input scan_en;
 input enable;
 input [1:0] d;
 output [1:0] q;

 wire high;
 wire gated_clock;
 wire sum;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_slgcp_1 clock_gate (.GCLK(gated_clock), .GATE(enable), .CLK(clk), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_dct.g_lane[0].u_lane.operand_data[0]$_DFFE_PN0P_  (.Q(q[0]), .CLK(gated_clock), .D(d[0]),
    .RESET_B(high), .SCD(q[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_dct.g_lane[0].u_lane.operand_data[1]$_DFFE_PN0P_  (.Q(q[1]), .CLK(gated_clock), .D(sum),
    .RESET_B(high), .SCD(d[0]), .SCE(scan_en));
 sg13g2_xor2_1 operand_sum (.A(q[0]), .B(d[1]), .X(sum));
endmodule
