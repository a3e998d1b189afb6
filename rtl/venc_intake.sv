// Pixel and mask intake that aligns both ports to frames and packs samples into line-store words.
module venc_intake (
  input  logic        clk,
  input  logic        unit_clk,          // root-gated, for all but the port registers
  input  logic        rst_n,
  input  logic        scan_en,

  // PIXEL PORT
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic        pix_sof,
  input  logic [15:0] pix_data,

  // MASK PORT
  input  logic        msk_valid,
  output logic        msk_ready,
  input  logic        msk_sof,
  input  logic [31:0] msk_data,

  input  logic [6:0]  cfg_frame_stripes,

  // LINE STORE
  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic        word_take,
  output logic        mask_valid,
  output logic [79:0] mask_bits,
  output logic        mask_first,
  output logic        mask_last,
  input  logic        mask_take,

  // ACTIVITY MEASURE
  output logic        measure_done,
  output logic        measure_next,
  input  logic [3:0]  measure_group,
  output logic [18:0] measure_masked,
  output logic [18:0] measure_unmasked,

  // STATUS
  output logic        sof_error,
  output logic        input_stall,
  output logic        active
);

  // PIXEL SKID STAGE
  logic        pix_ready_q;
  logic        main_valid_q;
  logic        main_sof_q;
  logic [15:0] main_data_q;
  logic [6:0]  main_stripes_q;
  logic        skid_valid_q;
  logic        skid_sof_q;
  logic [15:0] skid_data_q;
  logic [6:0]  skid_stripes_q;
  logic        pixel_transfer;
  logic        pixel_take;
  logic        main_free;
  logic        main_valid_d;
  logic        skid_valid_d;

  assign pixel_transfer = pix_valid & pix_ready_q;
  assign main_free = ~main_valid_q | pixel_take;
  assign main_valid_d = main_free ? (skid_valid_q | pixel_transfer) : 1'b1;
  assign skid_valid_d = ~main_free & (skid_valid_q | pixel_transfer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      pix_ready_q <= 1'b0;
    end else begin
      main_valid_q <= main_valid_d;
      skid_valid_q <= skid_valid_d;
      pix_ready_q <= ~skid_valid_d;
    end
  end

  // The frame height travels with each pixel, so it is sampled in the cycle of the transfer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_sof_q <= 1'b0;
      main_data_q <= '0;
      main_stripes_q <= '0;
    end else if (main_free & skid_valid_q) begin
      main_sof_q <= skid_sof_q;
      main_data_q <= skid_data_q;
      main_stripes_q <= skid_stripes_q;
    end else if (main_free & pixel_transfer) begin
      main_sof_q <= pix_sof;
      main_data_q <= pix_data;
      main_stripes_q <= cfg_frame_stripes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_sof_q <= 1'b0;
      skid_data_q <= '0;
      skid_stripes_q <= '0;
    end else if (~main_free & pixel_transfer) begin
      skid_sof_q <= pix_sof;
      skid_data_q <= pix_data;
      skid_stripes_q <= cfg_frame_stripes;
    end
  end

  assign pix_ready = pix_ready_q;

  // MASK BOUNDARY REGISTER
  logic        msk_ready_q;
  logic        mask_in_valid_q;
  logic        mask_in_sof_q;
  logic [31:0] mask_in_data_q;
  logic [6:0]  mask_in_stripes_q;
  logic        mask_transfer;

  assign mask_transfer = msk_valid & msk_ready_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_in_valid_q <= 1'b0;
    end else begin
      mask_in_valid_q <= mask_transfer;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_in_sof_q <= 1'b0;
      mask_in_data_q <= '0;
      mask_in_stripes_q <= '0;
    end else if (mask_transfer) begin
      mask_in_sof_q <= msk_sof;
      mask_in_data_q <= msk_data;
      mask_in_stripes_q <= cfg_frame_stripes;
    end
  end

  assign msk_ready = msk_ready_q;

  // MASK ALIGNMENT
  logic       mask_synced_q;
  logic       mask_keep;
  logic [1:0] mask_word_q;
  logic [6:0] mask_stripe_q;
  logic [6:0] mask_frame_stripes_q;
  logic       mask_frame_start;
  logic [6:0] mask_stripes;
  logic       mask_stripe_last;
  logic       mask_entry_done;

  assign mask_keep = mask_in_valid_q & (mask_synced_q | mask_in_sof_q);
  assign mask_frame_start = (mask_word_q == 2'd0) & (mask_stripe_q == 7'd0);
  assign mask_stripes = mask_frame_start ? mask_in_stripes_q : mask_frame_stripes_q;
  assign mask_stripe_last = (mask_stripe_q == mask_stripes - 7'd1);
  assign mask_entry_done = mask_keep & (mask_word_q == 2'd2);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_synced_q <= 1'b0;
    end else if (mask_in_valid_q & mask_in_sof_q) begin
      mask_synced_q <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_frame_stripes_q <= '0;
    end else if (mask_keep & mask_frame_start) begin
      mask_frame_stripes_q <= mask_in_stripes_q;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_word_q <= '0;
    end else if (mask_keep) begin
      mask_word_q <= mask_entry_done ? 2'd0 : mask_word_q + 2'd1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_stripe_q <= '0;
    end else if (mask_entry_done) begin
      mask_stripe_q <= mask_stripe_last ? 7'd0 : mask_stripe_q + 7'd1;
    end
  end

  // MASK BUFFER
  // Three entries: the stripe whose reads have not started, the stripe being
  // measured, and the next stripe's mask as it arrives.
  logic [2:0][79:0] entry_bits_q;
  logic [2:0]       entry_first_q;
  logic [2:0]       entry_last_q;
  logic [2:0]       entry_full_q;
  logic [2:0]       entry_full_d;
  logic [1:0]       fill_index_q;
  logic [1:0]       fill_index_d;
  logic [1:0]       read_index_q;

  logic [2:0] fill_here;

  function automatic logic [1:0] next_entry(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  for (genvar e = 0; e < 3; e++) begin : g_entry
    assign fill_here[e] = mask_keep & (fill_index_q == e);
    assign entry_full_d[e] = (entry_full_q[e] & ~(mask_take & (read_index_q == e))) | (fill_here[e] & mask_entry_done);
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_bits_q <= '0;
      entry_first_q <= '0;
      entry_last_q <= '0;
    end else begin
      for (int e = 0; e < 3; e++) begin
        if (fill_here[e] & (mask_word_q == 2'd0)) begin
          entry_bits_q[e][31:0] <= mask_in_data_q;
          entry_first_q[e] <= mask_frame_start;
          entry_last_q[e] <= mask_stripe_last;
        end
        if (fill_here[e] & (mask_word_q == 2'd1)) begin
          entry_bits_q[e][63:32] <= mask_in_data_q;
        end
        if (fill_here[e] & (mask_word_q == 2'd2)) begin
          entry_bits_q[e][79:64] <= mask_in_data_q[15:0];
        end
      end
    end
  end

  assign fill_index_d = mask_entry_done ? next_entry(fill_index_q) : fill_index_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_full_q <= '0;
      fill_index_q <= '0;
      read_index_q <= '0;
    end else begin
      entry_full_q <= entry_full_d;
      fill_index_q <= fill_index_d;
      read_index_q <= mask_take ? next_entry(read_index_q) : read_index_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msk_ready_q <= 1'b0;
    end else begin
      msk_ready_q <= ~mask_transfer & ~entry_full_d[fill_index_d];
    end
  end

  assign mask_valid = entry_full_q[read_index_q];
  assign mask_bits = entry_bits_q[read_index_q];
  assign mask_first = entry_first_q[read_index_q];
  assign mask_last = entry_last_q[read_index_q];

  // WORD COUNT
  logic [2:0] queue_count_q;
  logic [2:0] queue_count_d;

  // PIXEL ALIGNMENT
  logic        pixel_synced_q;
  logic        pixel_keep;
  logic        pixel_accept;
  logic        pixel_room;
  logic [10:0] column_q;
  logic [2:0]  line_q;
  logic [6:0]  stripe_q;
  logic [6:0]  frame_stripes_q;
  logic        frame_start;
  logic [6:0]  frame_stripes;
  logic        stripe_last;
  logic        line_end;
  logic [3:0]  position;
  logic        luma_done;
  logic        chroma_done;
  logic        mask_known;

  assign pixel_keep = pixel_synced_q | (main_sof_q & (mask_synced_q | (mask_in_valid_q & mask_in_sof_q)));
  assign position = column_q[3:0];
  assign luma_done = (position[2:0] == 3'd7);
  assign chroma_done = (position == 4'd15);
  assign pixel_room = chroma_done ? (queue_count_q <= 3'd1) : (queue_count_q <= 3'd3);
  assign pixel_take = main_valid_q & (~pixel_keep | (pixel_room & mask_known));
  assign pixel_accept = main_valid_q & pixel_keep & pixel_room & mask_known;

  assign frame_start = (column_q == 11'd0) & (line_q == 3'd0) & (stripe_q == 7'd0);
  assign frame_stripes = frame_start ? main_stripes_q : frame_stripes_q;
  assign stripe_last = (stripe_q == frame_stripes - 7'd1);
  assign line_end = (column_q == 11'd1279);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_synced_q <= 1'b0;
    end else if (pixel_accept) begin
      pixel_synced_q <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_stripes_q <= '0;
    end else if (pixel_accept & frame_start) begin
      frame_stripes_q <= main_stripes_q;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= '0;
    end else if (pixel_accept) begin
      column_q <= line_end ? 11'd0 : column_q + 11'd1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q <= '0;
    end else if (pixel_accept & line_end) begin
      line_q <= line_q + 3'd1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_q <= '0;
    end else if (pixel_accept & line_end & (line_q == 3'd7)) begin
      stripe_q <= stripe_last ? 7'd0 : stripe_q + 7'd1;
    end
  end

  // MASK OF THE PIXEL'S MB
  // Pixels of a stripe use its mask entry in arrival order. A measured pixel waits until the word with
  // its MB's bit is in, which only the first line can meet. Line 7 needs no mask, and the line store
  // may free the entry during it.
  logic [1:0]  measure_index_q;
  logic [79:0] measure_bits;
  logic        pixel_masked;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_index_q <= '0;
    end else if (pixel_accept & line_end & (line_q == 3'd7)) begin
      measure_index_q <= next_entry(measure_index_q);
    end
  end

  assign measure_bits = entry_bits_q[measure_index_q];
  assign mask_known = (line_q == 3'd7)
                    | entry_full_q[measure_index_q]
                    | ((fill_index_q == measure_index_q) & (mask_word_q > {1'b0, column_q[10:9]}));
  assign pixel_masked = measure_bits[column_q[10:4]];

  // SAMPLE PACKING
  logic [6:0][7:0] luma_q;
  logic [7:0][7:0] blue_q;
  logic [6:0][7:0] red_q;
  logic [63:0]     luma_word;
  logic [63:0]     blue_word;
  logic [63:0]     red_word;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      luma_q <= '0;
      blue_q <= '0;
      red_q <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (pixel_accept & ~position[0] & (position[3:1] == 3'(i))) begin
          blue_q[i] <= main_data_q[15:8];
        end
      end
      for (int i = 0; i < 7; i++) begin
        if (pixel_accept & (position[2:0] == 3'(i))) begin
          luma_q[i] <= main_data_q[7:0];
        end
        if (pixel_accept & position[0] & (position[3:1] == 3'(i))) begin
          red_q[i] <= main_data_q[15:8];
        end
      end
    end
  end

  assign luma_word = {main_data_q[7:0], luma_q};
  assign blue_word = blue_q;
  assign red_word = {main_data_q[15:8], red_q};

  // WORD QUEUE
  // Y1, Cb and Cr of an MB complete on the same pixel, so three words can enter in one cycle.
  // One-hot write and read slots let every select come straight from a register.
  logic [3:0][63:0] queue_q;
  logic [3:0]       write_slot_q;
  logic [3:0]       read_slot_q;
  logic             push_luma;
  logic             push_chroma;
  logic [3:0]       load_luma;
  logic [3:0]       load_blue;
  logic [3:0]       load_red;

  assign push_luma = pixel_accept & luma_done;
  assign push_chroma = pixel_accept & chroma_done;
  assign queue_count_d = queue_count_q - {2'b00, word_take} + (push_chroma ? 3'd3 : {2'b00, push_luma});

  for (genvar i = 0; i < 4; i++) begin : g_queue
    assign load_luma[i] = (push_luma | push_chroma) & write_slot_q[i];
    assign load_blue[i] = push_chroma & write_slot_q[(i + 3) % 4];
    assign load_red[i] = push_chroma & write_slot_q[(i + 2) % 4];
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (load_luma[i]) begin
          queue_q[i] <= luma_word;
        end else if (load_blue[i]) begin
          queue_q[i] <= blue_word;
        end else if (load_red[i]) begin
          queue_q[i] <= red_word;
        end
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot_q <= 4'b0001;
    end else if (push_chroma) begin
      write_slot_q <= {write_slot_q[0], write_slot_q[3:1]};
    end else if (push_luma) begin
      write_slot_q <= {write_slot_q[2:0], write_slot_q[3]};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot_q <= 4'b0001;
    end else if (word_take) begin
      read_slot_q <= {read_slot_q[2:0], read_slot_q[3]};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= '0;
    end else begin
      queue_count_q <= queue_count_d;
    end
  end

  always_comb begin
    word_data = '0;
    for (int i = 0; i < 4; i++) begin
      word_data = word_data | (queue_q[i] & {64{read_slot_q[i]}});
    end
  end

  assign word_valid = (queue_count_q != 3'd0);

  // ACTIVITY MEASURE
  // Sums per group of 8 MBs and path over lines 0 to 6, kept as two queues of ten that turn by one place
  // at every group end, so only the head is added to. Each pixel's differences are registered first and
  // added in the next cycle, because the two steps together do not fit one cycle.
  logic [7:0]        previous_luma_q;
  logic [7:0]        previous_chroma_q;
  logic [7:0]        earlier_chroma_q;
  logic [7:0]        luma_step;
  logic [7:0]        chroma_step;
  logic [8:0]        activity_q;
  logic              activity_valid_q;
  logic              activity_masked_q;
  logic              activity_first_q;
  logic              activity_end_q;
  logic [9:0][18:0]  masked_q;
  logic [9:0][18:0]  unmasked_q;
  logic [18:0]       masked_head;
  logic [18:0]       unmasked_head;
  logic              activity_next;
  logic              line_six_done_q;
  logic              measure_done_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_luma_q <= '0;
      previous_chroma_q <= '0;
      earlier_chroma_q <= '0;
    end else if (pixel_accept) begin
      previous_luma_q <= main_data_q[7:0];
      previous_chroma_q <= main_data_q[15:8];
      earlier_chroma_q <= previous_chroma_q;
    end
  end

  always_comb begin
    luma_step = (main_data_q[7:0] > previous_luma_q) ? main_data_q[7:0] - previous_luma_q : previous_luma_q - main_data_q[7:0];
    chroma_step = (main_data_q[15:8] > earlier_chroma_q) ? main_data_q[15:8] - earlier_chroma_q : earlier_chroma_q - main_data_q[15:8];
    if (column_q == 11'd0) begin
      luma_step = '0;
    end
    if (column_q < 11'd2) begin
      chroma_step = '0;
    end
  end

  assign activity_next = pixel_accept & (line_q != 3'd7);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      activity_valid_q <= 1'b0;
    end else begin
      activity_valid_q <= activity_next;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      activity_q <= '0;
      activity_masked_q <= 1'b0;
      activity_first_q <= 1'b0;
      activity_end_q <= 1'b0;
    end else if (activity_next) begin
      activity_q <= {1'b0, luma_step} + {1'b0, chroma_step};
      activity_masked_q <= pixel_masked;
      activity_first_q <= (line_q == 3'd0) & (column_q[6:0] == 7'd0);
      activity_end_q <= (column_q[6:0] == 7'd127);
    end
  end

  assign masked_head = (activity_first_q ? 19'd0 : masked_q[0]) + (activity_masked_q ? 19'(activity_q) : 19'd0);
  assign unmasked_head = (activity_first_q ? 19'd0 : unmasked_q[0]) + (activity_masked_q ? 19'd0 : 19'(activity_q));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      masked_q <= '0;
      unmasked_q <= '0;
    end else if (activity_valid_q & activity_end_q) begin
      masked_q <= {masked_head, masked_q[9:1]};
      unmasked_q <= {unmasked_head, unmasked_q[9:1]};
    end else if (activity_valid_q) begin
      masked_q[0] <= masked_head;
      unmasked_q[0] <= unmasked_head;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_six_done_q <= 1'b0;
      measure_done_q <= 1'b0;
    end else begin
      line_six_done_q <= pixel_accept & line_end & (line_q == 3'd6);
      measure_done_q <= line_six_done_q;
    end
  end

  assign measure_done = measure_done_q;
  assign measure_next = line_six_done_q;
  assign measure_masked = masked_q[measure_group];
  assign measure_unmasked = unmasked_q[measure_group];

  // STATUS
  logic sof_error_q;
  logic input_stall_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sof_error_q <= 1'b0;
      input_stall_q <= 1'b0;
    end else begin
      sof_error_q <= pixel_accept & (main_sof_q ^ frame_start);
      input_stall_q <= pix_valid & ~pix_ready_q;
    end
  end

  assign sof_error = sof_error_q;
  assign input_stall = input_stall_q;

  // ROOT GATE REQUEST
  // A transfer on either port wakes the unit, so its root gate is open in the
  // cycle after, when the port register offers the pixel or mask word. The last
  // pixel's sum and the measure's end pulse must be clocked in before the gate
  // closes, and a refused pixel keeps it open for the edge that ends the stall pulse.
  assign active = pixel_transfer | (pix_valid & ~pix_ready_q) | mask_transfer | main_valid_q | skid_valid_q | mask_in_valid_q
                | (queue_count_q != 3'd0) | (|entry_full_q) | sof_error_q | input_stall_q
                | activity_valid_q | line_six_done_q | measure_done_q;

  // CHECKS
  // Each status and measure pulse follows its condition of the cycle before,
  // so a root gate that closes under a pulse can't stretch it.
  a_stall_pulse : assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> input_stall_q == $past(pix_valid & ~pix_ready_q))
    else $error("venc_intake: input_stall is not the refused offer of the cycle before");
  a_sof_pulse : assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> sof_error_q == $past(pixel_accept & (main_sof_q ^ frame_start)))
    else $error("venc_intake: sof_error is not the start mismatch of the cycle before");
  a_line_six_pulse : assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> line_six_done_q == $past(pixel_accept & line_end & (line_q == 3'd6)))
    else $error("venc_intake: measure_next is not the end of line 6 of the cycle before");
  a_measure_pulse : assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) |-> measure_done_q == $past(line_six_done_q))
    else $error("venc_intake: measure_done does not follow measure_next");

endmodule
