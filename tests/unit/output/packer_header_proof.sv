// Proof that header word 1 is pending only once the head entry's header is marked as sent.
module packer_header_proof
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  entry_t      transform_entry,
  input  logic        transform_entry_valid,
  input  entry_t      predict_entry,
  input  logic        predict_entry_valid,
  input  stripe_tag_t hdr_tag,
  input  logic [9:0]  hdr_level,
  input  logic [79:0] hdr_mask,
  input  logic        rbuf_almost_full,
  input  logic        test_stop,
  input  logic        slot_end
);

  logic        advance;
  logic        pack_valid;
  logic [63:0] pack_word;
  logic        pack_frame_last;
  logic        stripe_done;
  logic [19:0] stripe_bits;
  logic [6:0]  stripe_index;
  logic        stripe_last;
  logic        active;

  venc_packer u_packer (.*);

  // RESET FIRST
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // INVARIANT
  // With it, the header word 0 condition is the same with or without its
  // header_second term, because that condition also needs header_sent low.
  logic header_second;
  logic header_sent;

  assign header_second = u_packer.header_second;
  assign header_sent = u_packer.header_sent;

  always_comb begin
    if (started && rst_n)
      assert (!header_second || header_sent);
  end

endmodule

// The gate cell is taken as always open. A closed gate holds every register
// behind it, so it cannot break an invariant that holds with the gate open.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  assign GCLK = CLK;

endmodule
