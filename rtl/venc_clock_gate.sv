// Clock gate cell wrapper with its test enable on scan_en.
module venc_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic open;

  // The gate stays open while the reset is asserted, so every register behind
  // it sees clock edges in reset. A simulator applies an asynchronous reset
  // only on its edge, and a reset that is low from time zero has none.
  assign open = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (open),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
