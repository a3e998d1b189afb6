// Two-flop synchronizer for a level that crosses into the clock of this wrapper.
module venc_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_q;
  logic second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= RESET_VALUE;
      second_q <= RESET_VALUE;
    end else begin
      first_q <= d;
      second_q <= first_q;
    end
  end

  assign q = second_q;

endmodule
