// Reset synchronizer: asserts asynchronously, releases after two clock edges.
module venc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  // Scan controls the reset pin directly in test mode
  assign rst_sync_n = test_mode ? rst_n : second_q;

endmodule
