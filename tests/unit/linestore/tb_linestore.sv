// Line-store unit testbench: three lane and lag builds side by side.
module tb_linestore;

  logic clk;
  logic [2:0] done;
  int passed [3];
  int failed [3];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Lags 200, 203 and 397 put the predictive read on shifted and plain phases
  tb_linestore_env #(.PRED_LAG(200), .TRANSFORM_LANES(8), .SEED(1)) u_env_8 (
    .clk    (clk),
    .done   (done[0]),
    .passed (passed[0]),
    .failed (failed[0])
  );

  tb_linestore_env #(.PRED_LAG(203), .TRANSFORM_LANES(7), .SEED(2)) u_env_7 (
    .clk    (clk),
    .done   (done[1]),
    .passed (passed[1]),
    .failed (failed[1])
  );

  tb_linestore_env #(.PRED_LAG(397), .TRANSFORM_LANES(12), .SEED(3)) u_env_12 (
    .clk    (clk),
    .done   (done[2]),
    .passed (passed[2]),
    .failed (failed[2])
  );

  initial begin
    wait (&done);
    $display("%0d passed, %0d failed", passed[0] + passed[1] + passed[2], failed[0] + failed[1] + failed[2]);
    $finish;
  end

endmodule
