// Length-limited Golomb-Rice coder of the predictive path.
module venc_golomb
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // MAPPED ERRORS
  input  logic        code_valid,
  input  logic [7:0]  code_mapped,
  input  logic [3:0]  code_k,
  input  logic [1:0]  code_near,
  input  logic        code_stripe_first,
  input  logic        code_stripe_last,
  input  logic        code_frame_last,

  // ENTRIES
  output entry_t      entry,
  output logic        entry_valid
);

  // First word of an MB to its first entry, in advance cycles
  localparam int LATENCY = 32;

  localparam int LIMIT = 32;

  logic [3:0]  qbpp;
  logic [4:0]  escape;
  logic [7:0]  quotient;
  logic [13:0] low_mask;
  logic [13:0] code_bits;
  logic [6:0]  code_length;
  logic        load;
  logic [13:0] entry_bits;
  logic [6:0]  entry_length;
  logic        entry_stripe_first;
  logic        entry_stripe_last;
  logic        entry_frame_last;

  // CODE
  always_comb begin
    case (code_near)
      2'd0:    qbpp = 4'd8;
      2'd1:    qbpp = 4'd7;
      default: qbpp = 4'd6;
    endcase
  end

  assign escape = 5'(LIMIT - 1) - 5'(qbpp);
  assign quotient = code_mapped >> code_k;
  assign low_mask = (14'd1 << code_k) - 14'd1;

  always_comb begin
    if (quotient < 8'(escape)) begin
      code_bits = (14'd1 << code_k) | (14'(code_mapped) & low_mask);
      code_length = 7'(quotient) + 7'(code_k) + 7'd1;
    end else begin
      code_bits = (14'd1 << qbpp) | 14'(code_mapped - 8'd1);
      code_length = 7'(LIMIT);
    end
  end

  // ENTRY REGISTER
  assign load = advance & code_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (advance) begin
      entry_valid <= code_valid;
    end
  end

  // No code reaches bit 14, so the upper bits are tied off
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_bits <= '0;
      entry_length <= '0;
      entry_stripe_first <= 1'b0;
      entry_stripe_last <= 1'b0;
      entry_frame_last <= 1'b0;
    end else if (load) begin
      entry_bits <= code_bits;
      entry_length <= code_length;
      entry_stripe_first <= code_stripe_first;
      entry_stripe_last <= code_stripe_last;
      entry_frame_last <= code_frame_last;
    end
  end

  assign entry.bits = 64'(entry_bits);
  assign entry.length = entry_length;
  assign entry.stripe_first = entry_stripe_first;
  assign entry.stripe_last = entry_stripe_last;
  assign entry.frame_last = entry_frame_last;

endmodule
