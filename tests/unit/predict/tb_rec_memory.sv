// Behavioural REC memory: single port with the wrapper's read capture register.
module tb_rec_memory (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  logic [63:0] memory [512];
  logic [63:0] macro_dout;
  logic        read_q;

  initial begin
    for (int i = 0; i < 512; i++)
      memory[i] = {$urandom, $urandom};
    dout = '0;
    macro_dout = '0;
    read_q = 1'b0;
  end

  always @(posedge clk) begin
    if (men && wen)
      memory[addr] <= din;
    if (men && ren)
      macro_dout <= memory[addr];
    read_q <= men && ren;
    if (read_q)
      dout <= macro_dout;
  end

endmodule
