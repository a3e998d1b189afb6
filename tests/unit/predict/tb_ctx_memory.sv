// Behavioural CTX memory: read port A, write port B, old data on a collision.
module tb_ctx_memory (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic [31:0] memory [256];

  initial begin
    for (int i = 0; i < 256; i++)
      memory[i] = $urandom;
    rd_data = '0;
  end

  always @(posedge clk) begin
    if (rd_en)
      rd_data <= memory[rd_addr];
    if (wr_en)
      memory[wr_addr] <= wr_data;
  end

endmodule
