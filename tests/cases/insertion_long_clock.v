// A register clocked through a string of twelve delay cells.
module venc (clk, apb_pclk, d, q, r);
 input clk;
 input apb_pclk;
 input d;
 output q;
 output r;

 wire high;
 wire clock_0;
 wire clock_1;
 wire clock_2;
 wire clock_3;
 wire clock_4;
 wire clock_5;
 wire clock_6;
 wire clock_7;
 wire clock_8;
 wire clock_9;
 wire clock_10;
 wire clock_11;

 sg13g2_tiehi tie_high (.L_HI(high));
 sg13g2_dlygate4sd3_1 clock_delay_0 (.A(clk), .X(clock_0));
 sg13g2_dlygate4sd3_1 clock_delay_1 (.A(clock_0), .X(clock_1));
 sg13g2_dlygate4sd3_1 clock_delay_2 (.A(clock_1), .X(clock_2));
 sg13g2_dlygate4sd3_1 clock_delay_3 (.A(clock_2), .X(clock_3));
 sg13g2_dlygate4sd3_1 clock_delay_4 (.A(clock_3), .X(clock_4));
 sg13g2_dlygate4sd3_1 clock_delay_5 (.A(clock_4), .X(clock_5));
 sg13g2_dlygate4sd3_1 clock_delay_6 (.A(clock_5), .X(clock_6));
 sg13g2_dlygate4sd3_1 clock_delay_7 (.A(clock_6), .X(clock_7));
 sg13g2_dlygate4sd3_1 clock_delay_8 (.A(clock_7), .X(clock_8));
 sg13g2_dlygate4sd3_1 clock_delay_9 (.A(clock_8), .X(clock_9));
 sg13g2_dlygate4sd3_1 clock_delay_10 (.A(clock_9), .X(clock_10));
 sg13g2_dlygate4sd3_1 clock_delay_11 (.A(clock_10), .X(clock_11));
 sg13g2_dfrbpq_1 late_flop (.Q(q), .CLK(clock_11), .D(d), .RESET_B(high));
 sg13g2_dfrbpq_1 apb_flop (.Q(r), .CLK(apb_pclk), .D(d), .RESET_B(high));
endmodule
