// Behavioural clock gate cell for unit simulation: latch open while the clock is low.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

  always @(posedge GCLK) begin
    if (GCLK === 1'b1)
      tb_venc_predict.gated_edges++;
  end

endmodule
