// Bit packer with the code FIFO, stripe headers, 64-bit merge, padding and the lock-step hold.
module venc_packer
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
  input  logic        slot_end,
  output logic        advance,
  output logic        pack_valid,
  output logic [63:0] pack_word,
  output logic        pack_frame_last,
  output logic        stripe_done,
  output logic [19:0] stripe_bits,
  output logic [6:0]  stripe_index,
  output logic        stripe_last,
  output logic        active
);

  // A hold loaded at the slot's end lets a boundary's three stalled cycles fill the FIFO
  // from the high level minus one, so the size is the high level plus two.
  localparam int FIFO_DEPTH = 5;
  localparam int FIFO_HIGH = 3;

  logic        hold_q;

  logic        take;
  entry_t      incoming;
  entry_t      stored;

  entry_t      fifo [FIFO_DEPTH];  // bits left-aligned, first bit in bit 63
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  entry_t      head;
  logic        head_valid;
  logic        pop;

  stripe_tag_t header_tag;
  logic [9:0]  header_level;
  logic [79:0] header_mask;
  logic [63:0] header_word0;
  logic [63:0] header_word1;

  logic [63:0] accumulator;    // open word, left-aligned
  logic [5:0]  fill;           // bits held in the accumulator
  logic        pad_pending;
  logic        pad_frame_last;
  logic        header_second;  // header word 1 goes next
  logic        header_sent;    // the head entry's header has gone out
  logic [6:0]  current_stripe;
  logic        current_last;
  logic [13:0] word_count;

  // LOCK-STEP HOLD
  // Loaded in the last cycle of a slot only, so the reads and paths stop for whole slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else if (slot_end) begin
      hold_q <= rbuf_almost_full | (count_next >= 3'(FIFO_HIGH)) | test_stop;
    end
  end

  assign advance = ~hold_q;

  // ROOT GATE REQUEST
  // The hold and its sources keep the packer clocked, so the hold always
  // follows them.
  assign active = transform_entry_valid | predict_entry_valid | (count != 3'd0) | pad_pending | header_second
                | pack_valid | stripe_done | hold_q | rbuf_almost_full | test_stop;

  // ENTRY INPUT
  assign take = advance & (transform_entry_valid | predict_entry_valid);
  assign incoming = transform_entry_valid ? transform_entry : predict_entry;

  // Left alignment also drops any bits above the entry's length
  always_comb begin
    stored = incoming;
    stored.bits = incoming.bits << (7'd64 - incoming.length);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_tag <= '0;
      header_level <= '0;
      header_mask <= '0;
    end else if (take && incoming.stripe_first) begin
      header_tag <= hdr_tag;
      header_level <= hdr_level;
      header_mask <= hdr_mask;
    end
  end

  // CODE FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo[i] <= '0;
      end
    end else begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (take && write_pointer == 3'(i)) begin
          fifo[i] <= stored;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (take) begin
      write_pointer <= (write_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= (read_pointer == 3'(FIFO_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
    end
  end

  assign count_next = (take == pop) ? count : take ? count + 3'd1 : count - 3'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (take != pop) begin
      count <= count_next;
    end
  end

  assign head = fifo[read_pointer];
  assign head_valid = (count != 3'd0);

  // MERGE CONTROL
  logic         emit_pad;
  logic         emit_header0;
  logic         emit_header1;
  logic         merge;
  logic         merge_behind_header;
  logic         full;
  logic         overflow;
  logic         split_last;
  logic         stripe_end;
  logic         emit;
  logic [6:0]   fill_sum;
  logic [127:0] window;
  logic [63:0]  word;

  assign header_word0 = {HEADER_SYNC, header_tag.stripe, header_tag.last, header_tag.near, 6'd0, header_tag.scale, header_mask[31:0]};
  assign header_word1 = {header_mask[63:32], 6'd0, header_level, header_mask[79:64]};

  assign emit_pad = pad_pending;
  assign emit_header1 = header_second;
  assign emit_header0 = !pad_pending && !header_second && head_valid && head.stripe_first && !header_sent;
  assign merge = !pad_pending && !header_second && head_valid && !(head.stripe_first && !header_sent);

  // The first entry of a stripe joins the empty word while header word 1 goes out,
  // unless it would fill the word or must be padded itself
  assign merge_behind_header = header_second && head_valid && (head.length != 7'd64) && !head.stripe_last;

  assign pop = merge | merge_behind_header;

  assign window = {accumulator, 64'd0} | ({head.bits, 64'd0} >> fill);
  assign fill_sum = {1'b0, fill} + head.length;
  assign full = fill_sum[6];
  assign overflow = full && (fill_sum[5:0] != 6'd0);
  assign split_last = merge && head.stripe_last && overflow;
  assign stripe_end = emit_pad || (merge && head.stripe_last && !overflow);
  assign emit = emit_pad || emit_header0 || emit_header1 || (merge && (full || head.stripe_last));

  always_comb begin
    if (emit_pad) begin
      word = accumulator;
    end else if (emit_header0) begin
      word = header_word0;
    end else if (emit_header1) begin
      word = header_word1;
    end else begin
      word = window[127:64];
    end
  end

  // MERGE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      fill <= '0;
    end else if (emit_pad || pop) begin
      if (emit_pad) begin
        accumulator <= '0;
        fill <= '0;
      end else if (full) begin
        accumulator <= window[63:0];
        fill <= fill_sum[5:0];
      end else if (head.stripe_last) begin
        accumulator <= '0;
        fill <= '0;
      end else begin
        accumulator <= window[127:64];
        fill <= fill_sum[5:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_pending <= 1'b0;
      pad_frame_last <= 1'b0;
    end else if (emit_pad || split_last) begin
      pad_pending <= split_last;
      pad_frame_last <= head.frame_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_second <= 1'b0;
    end else if (emit_header0 || emit_header1) begin
      header_second <= emit_header0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_sent <= 1'b0;
    end else if (emit_header0 || pop) begin
      header_sent <= emit_header0;
    end
  end

  // STRIPE ACCOUNTING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_stripe <= '0;
      current_last <= 1'b0;
    end else if (emit_header0) begin
      current_stripe <= header_tag.stripe;
      current_last <= header_tag.last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (emit) begin
      word_count <= emit_header0 ? 14'd1 : word_count + 14'd1;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      stripe_done <= 1'b0;
    end else begin
      pack_valid <= emit;
      stripe_done <= stripe_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_word <= '0;
      pack_frame_last <= 1'b0;
    end else if (emit) begin
      pack_word <= word;
      pack_frame_last <= stripe_end && (emit_pad ? pad_frame_last : head.frame_last);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_bits <= '0;
      stripe_index <= '0;
      stripe_last <= 1'b0;
    end else if (stripe_end) begin
      stripe_bits <= {word_count + 14'd1, 6'd0};
      stripe_index <= current_stripe;
      stripe_last <= current_last;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) advance |-> !(transform_entry_valid && predict_entry_valid))
    else $error("venc_packer: entries from both paths in one cycle");
  assert property (@(posedge clk) disable iff (!rst_n) take |-> (count != 3'(FIFO_DEPTH)) || pop)
    else $error("venc_packer: code FIFO overflow");

endmodule
