// Line store with in-place stripe addressing over five banks, the MB sequencer and both read streams.
module venc_linestore
  import venc_pkg::*;
#(
  parameter int TRANSFORM_LANES = 8,
  parameter int PRED_LAG = 200
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,

  // INTAKE
  input  logic             word_valid,
  input  logic [63:0]      word_data,
  output logic             word_take,
  input  logic             mask_valid,
  input  logic [79:0]      mask_bits,
  input  logic             mask_first,
  input  logic             mask_last,
  output logic             mask_take,

  // BANKS LS0 TO LS4
  output logic [4:0]       bank_men,
  output logic [4:0]       bank_wen,
  output logic [4:0]       bank_ren,
  output logic [4:0][8:0]  bank_addr,
  output logic [4:0][63:0] bank_din,
  input  logic [4:0][63:0] bank_dout,

  // READ STREAMS
  output read_word_t       t_word,
  output logic             t_valid,
  output logic             t_valid_next,
  output read_word_t       p_word,
  output logic             p_valid,
  output logic             p_valid_next,

  // STRIPE TAG AND HEADER
  output stripe_tag_t      hdr_tag,
  output logic [9:0]       hdr_level,
  output logic [79:0]      hdr_mask,
  output logic [6:0]       tag_stripe,
  input  logic             rate_ready,
  input  logic [1:0]       tag_near,
  input  logic [7:0]       tag_scale,
  input  logic [9:0]       tag_level,

  output logic             slot_end,
  output logic             frame_done,
  output logic             busy,
  output logic             active,
  output logic             stored
);

  // SLOT PLAN
  // Seven lanes need 2048/7 cycles per transform MB. Their MBs take 37 and 36 slots in turn, four of 37
  // and three of 36 in every seven transform MBs, and the transform carries its work across MB ends.
  localparam bit NARROW = TRANSFORM_LANES < 8;
  localparam logic [5:0] TRANSFORM_LAST = NARROW ? 6'd36 : 6'd31;
  localparam logic [5:0] SHORT_LAST = NARROW ? 6'd35 : 6'd31;

  // The predictive stream runs PRED_LAG cycles behind, so its phases are the transform's shifted by the lag.
  // Its read moves one cycle later where it would meet the transform read or the write.
  localparam int LAG_PHASE = PRED_LAG % 8;
  localparam int LAG_SLOTS = (PRED_LAG + 7) / 8;
  localparam int P_READ_PLAIN = (1 + LAG_PHASE) % 8;
  localparam int P_READ_SHIFTED = (2 + LAG_PHASE) % 8;
  localparam int P_READ = ((P_READ_PLAIN == 1) || (P_READ_PLAIN == 4)) ? P_READ_SHIFTED : P_READ_PLAIN;

  localparam logic [2:0] T_DECIDE = 3'd7;
  localparam logic [2:0] T_LOAD = 3'd0;
  localparam logic [2:0] T_READ = 3'd1;
  localparam logic [2:0] T_SHOW = 3'd4;
  localparam logic [2:0] W_LOAD = 3'd3;
  localparam logic [2:0] W_WRITE = 3'd4;
  localparam logic [2:0] P_DECIDE = 3'((7 + LAG_PHASE) % 8);
  localparam logic [2:0] P_LOAD = 3'((P_READ + 7) % 8);
  localparam logic [2:0] P_READ_PHASE = 3'(P_READ);
  localparam logic [2:0] P_SHOW = 3'((4 + LAG_PHASE) % 8);

  localparam logic [11:0] LAST_ADDRESS = 12'd2559;
  localparam logic [11:0] FIRST_READ_STRIDE = 12'd320;

  // MODULO 2559 ARITHMETIC
  function automatic logic [11:0] add_mod(input logic [11:0] a, input logic [11:0] b);
    logic [12:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 13'd2559) ? 12'(sum - 13'd2559) : sum[11:0];
  endfunction

  // Multiplying by 320 is dividing by 8, since 8 x 320 = 2560 = 1 (mod 2559).
  function automatic logic [11:0] next_stride(input logic [11:0] stride);
    return {3'b000, stride[11:3]} + {1'b0, stride[2:0], 8'd0} + {3'b000, stride[2:0], 6'd0};
  endfunction

  // UNIT ACTIVITY
  logic unit_on_q;
  logic unit_on_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_on_q <= 1'b0;
    end else begin
      unit_on_q <= unit_on_d;
    end
  end

  assign busy = unit_on_q;

  // SLOT PHASE
  // The phase counts in every cycle that the root gate passes, held or not, so a hold of whole slots
  // keeps every read on its phase. The gate closes only when the whole encoder is idle, with no unread
  // word here, so no work in flight loses its 8-cycle alignment. Every step is qualified by the unit's
  // own activity, so slots that run only while other units work do nothing. The writer steps whatever
  // advance does.
  logic [2:0] phase_q;
  logic       step;
  logic       write_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 3'd1;
    end
  end

  // A word from the intake counts at once, not a cycle later through unit_on_q. The first word after idle
  // can arrive in the write's load phase, and a missed load would leave the writer a slot behind the input.
  assign step = advance & (unit_on_q | word_valid);
  assign write_step = unit_on_q | word_valid;
  assign slot_end = (phase_q == 3'd7);

  // WRITER
  logic [11:0] write_index_q;
  logic [11:0] write_address_q;
  logic [11:0] write_stride_q;
  logic        write_parity_q;
  logic        write_go_q;
  logic        write_allowed;
  logic        write_load;
  logic        write_now;
  logic [6:0]  t_finished_q;
  logic        t_finished_parity_q;
  logic [6:0]  p_finished_q;
  logic        p_finished_parity_q;

  // Word j overwrites read j of the previous stripe, so both streams must be past MB j/32 of it.
  assign write_allowed = word_valid
                       & ((t_finished_parity_q == write_parity_q) | (t_finished_q > write_index_q[11:5]))
                       & ((p_finished_parity_q == write_parity_q) | (p_finished_q > write_index_q[11:5]));
  assign write_load = (phase_q == W_LOAD) & write_allowed;
  assign write_now = write_step & (phase_q == W_WRITE) & write_go_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_go_q <= 1'b0;
    end else if (write_step) begin
      write_go_q <= write_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q <= '0;
      write_address_q <= '0;
      write_stride_q <= 12'd1;
      write_parity_q <= 1'b0;
    end else if (write_now) begin
      if (write_index_q == LAST_ADDRESS) begin
        write_index_q <= '0;
        write_address_q <= '0;
        write_stride_q <= next_stride(write_stride_q);
        write_parity_q <= ~write_parity_q;
      end else if (write_index_q == LAST_ADDRESS - 12'd1) begin
        write_index_q <= write_index_q + 12'd1;
        write_address_q <= LAST_ADDRESS;
      end else begin
        write_index_q <= write_index_q + 12'd1;
        write_address_q <= add_mod(write_address_q, write_stride_q);
      end
    end
  end

  // SEQUENCER
  logic              decide;
  logic              schedule_active_q;
  logic [6:0]        schedule_mb_q;
  logic [5:0]        schedule_slot_q;
  logic              schedule_path_q;
  logic [6:0]        next_mb_q;
  logic              next_parity_q;
  logic              data_ready_q;
  logic              data_ready;
  logic              ahead_ready;
  logic              mask_ready;
  logic              mb_continues;
  logic              start;
  logic              stripe_start;
  logic              start_path;
  logic [79:0]       transform_mask_q;
  stripe_tag_t       transform_tag_q;
  logic [6:0]        next_stripe_q;
  logic [9:0]        hdr_level_q;
  logic [6:0]        start_stripe;
  logic              frame_done_q;
  logic              stripe_take;
  logic [5:0]        transform_last;

  // MB m needs raster words up to 2240 + 4m + 3 of its stripe, that is j/4 >= 561 + m.
  // It also keeps one line of read-ahead: the writer must have written word 32m - 320 of the next stripe.
  // A frame's last stripe has no next stripe until the next frame, so it is read without the read-ahead.
  assign ahead_ready = transform_tag_q.last
                    | ((write_parity_q != next_parity_q) ? ({1'b0, write_index_q} + 13'd319 >= {1'b0, next_mb_q, 5'd0})
                                                         : ({1'b0, write_index_q} >= 13'd2241 + {1'b0, next_mb_q, 5'd0}));
  assign data_ready = ((write_parity_q != next_parity_q) | (write_index_q[11:2] >= 10'd561 + {3'b000, next_mb_q})) & ahead_ready;
  assign mask_ready = (next_mb_q != 7'd0) | (mask_valid & rate_ready);
  assign decide = step & (phase_q == T_DECIDE);
  assign mb_continues = schedule_active_q & (schedule_slot_q != (schedule_path_q ? 6'd31 : transform_last));
  assign start = ~mb_continues & data_ready_q & mask_ready;
  assign stripe_start = start & (next_mb_q == 7'd0);
  assign start_path = stripe_start ? mask_bits[0] : transform_mask_q[next_mb_q];
  assign start_stripe = mask_first ? 7'd0 : next_stripe_q;
  assign stripe_take = decide & stripe_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_ready_q <= 1'b0;
    end else if (step) begin
      data_ready_q <= data_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_active_q <= 1'b0;
    end else if (decide) begin
      schedule_active_q <= mb_continues | start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_slot_q <= '0;
    end else if (decide & mb_continues) begin
      schedule_slot_q <= schedule_slot_q + 6'd1;
    end else if (decide & start) begin
      schedule_slot_q <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_mb_q <= '0;
      schedule_path_q <= 1'b0;
      next_mb_q <= '0;
      next_parity_q <= 1'b0;
    end else if (decide & start) begin
      schedule_mb_q <= next_mb_q;
      schedule_path_q <= start_path;
      next_mb_q <= (next_mb_q == 7'd79) ? 7'd0 : next_mb_q + 7'd1;
      next_parity_q <= next_parity_q ^ (next_mb_q == 7'd79);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      transform_mask_q <= '0;
      transform_tag_q <= '0;
      hdr_level_q <= '0;
      next_stripe_q <= '0;
    end else if (stripe_take) begin
      transform_mask_q <= mask_bits;
      transform_tag_q.stripe <= start_stripe;
      transform_tag_q.last <= mask_last;
      transform_tag_q.near <= tag_near;
      transform_tag_q.scale <= tag_scale;
      hdr_level_q <= tag_level;
      next_stripe_q <= mask_last ? 7'd0 : start_stripe + 7'd1;
    end
  end

  // Long and short transform MBs alternate, long on even counts of the seven.
  if (NARROW) begin : g_alternate
    logic [2:0] transform_count_q;
    logic       transform_long_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        transform_count_q <= '0;
        transform_long_q <= 1'b0;
      end else if (decide & start & ~start_path) begin
        transform_count_q <= (transform_count_q == 3'd6) ? 3'd0 : transform_count_q + 3'd1;
        transform_long_q <= ~transform_count_q[0];
      end
    end

    assign transform_last = transform_long_q ? TRANSFORM_LAST : SHORT_LAST;
  end else begin : g_fixed
    assign transform_last = TRANSFORM_LAST;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done_q <= 1'b0;
    end else begin
      frame_done_q <= decide & start & (next_mb_q == 7'd79) & transform_tag_q.last;
    end
  end

  // INTAKE HANDSHAKES
  // The intake frees a word or a mask one cycle after the line store has used it, so no path runs
  // from advance into the intake. The next take is at least a slot later.
  logic word_take_q;
  logic mask_take_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_take_q <= 1'b0;
      mask_take_q <= 1'b0;
    end else begin
      word_take_q <= write_now;
      mask_take_q <= stripe_take;
    end
  end

  assign word_take = word_take_q;
  assign mask_take = mask_take_q;

  assign hdr_tag = transform_tag_q;
  assign hdr_level = hdr_level_q;
  assign hdr_mask = transform_mask_q;
  assign tag_stripe = next_stripe_q;
  assign frame_done = frame_done_q;

  // TRANSFORM STREAM ADDRESS
  logic [11:0] t_address_q;
  logic [11:0] t_stride_q;
  logic        t_word_slot;
  logic        t_step;
  logic        t_last_word;

  assign t_word_slot = schedule_active_q & ~schedule_path_q & (schedule_slot_q < 6'd32);
  assign t_step = decide & ((mb_continues & (schedule_slot_q < 6'd31)) | start);
  assign t_last_word = mb_continues & (schedule_mb_q == 7'd79) & (schedule_slot_q == 6'd30);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_address_q <= '0;
    end else if (t_step) begin
      if (stripe_start) begin
        t_address_q <= '0;
      end else if (t_last_word) begin
        t_address_q <= LAST_ADDRESS;
      end else begin
        t_address_q <= add_mod(t_address_q, t_stride_q);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_stride_q <= FIRST_READ_STRIDE;
    end else if (t_step & t_last_word) begin
      t_stride_q <= next_stride(t_stride_q);
    end
  end

  // TRANSFORM STREAM PROGRESS
  // An MB of the other path counts as finished when it starts.
  logic t_finish;

  assign t_finish = (decide & start & start_path)
                  | (step & (phase_q == T_READ) & t_word_slot & (schedule_slot_q == 6'd31));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_finished_q <= '0;
      t_finished_parity_q <= 1'b0;
    end else if (t_finish) begin
      t_finished_q <= (t_finished_q == 7'd79) ? 7'd0 : t_finished_q + 7'd1;
      t_finished_parity_q <= t_finished_parity_q ^ (t_finished_q == 7'd79);
    end
  end

  // PREDICTIVE REPLAY
  logic [LAG_SLOTS-1:0] start_delay_q;
  logic                 p_decide;
  logic                 p_due;
  logic                 p_active_q;
  logic [6:0]           p_mb_q;
  logic [5:0]           p_slot_q;
  logic                 p_path_q;
  logic [6:0]           p_next_mb_q;
  logic                 p_continues;
  logic                 p_start;
  logic                 p_stripe_start;
  logic                 p_start_path;
  logic [79:0]          p_mask_q;
  logic [79:0]          p_up_mask_q;
  stripe_tag_t          p_tag_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay_q <= '0;
    end else if (decide) begin
      start_delay_q[0] <= start;
      for (int i = 1; i < LAG_SLOTS; i++) begin
        start_delay_q[i] <= start_delay_q[i - 1];
      end
    end
  end

  assign p_decide = step & (phase_q == P_DECIDE);
  assign p_due = start_delay_q[LAG_SLOTS - 1];
  // A replayed transform MB ends after its short length, so a long one leaves one replayed slot empty.
  assign p_continues = p_active_q & (p_slot_q != (p_path_q ? 6'd31 : SHORT_LAST));
  assign p_start = ~p_continues & p_due;
  assign p_stripe_start = p_start & (p_next_mb_q == 7'd0);
  assign p_start_path = p_stripe_start ? transform_mask_q[0] : p_mask_q[p_next_mb_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_active_q <= 1'b0;
    end else if (p_decide) begin
      p_active_q <= p_continues | p_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_slot_q <= '0;
    end else if (p_decide & p_continues) begin
      p_slot_q <= p_slot_q + 6'd1;
    end else if (p_decide & p_start) begin
      p_slot_q <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_mb_q <= '0;
      p_path_q <= 1'b0;
      p_next_mb_q <= '0;
    end else if (p_decide & p_start) begin
      p_mb_q <= p_next_mb_q;
      p_path_q <= p_start_path;
      p_next_mb_q <= (p_next_mb_q == 7'd79) ? 7'd0 : p_next_mb_q + 7'd1;
    end
  end

  // The transform schedule starts the next stripe at least 80 MBs later, so its mask and tag still hold this stripe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_mask_q <= '0;
      p_up_mask_q <= '0;
      p_tag_q <= '0;
    end else if (p_decide & p_stripe_start) begin
      p_mask_q <= transform_mask_q;
      p_up_mask_q <= (transform_tag_q.stripe == 7'd0) ? 80'd0 : p_mask_q;
      p_tag_q <= transform_tag_q;
    end
  end

  // PREDICTIVE STREAM ADDRESS
  // Word w of a predictive MB is read (m, w%4, w/4), at base + (w/4) s + (w%4) 8s.
  logic [11:0] p_linear_q;
  logic [11:0] p_line_q;
  logic [11:0] p_address_q;
  logic [11:0] p_stride_q;
  logic [11:0] p_stride8_q;
  logic [11:0] p_linear_next;
  logic [11:0] p_line_next;
  logic        p_step;
  logic        p_new_line;
  logic        p_last_word;
  logic        p_word_slot;

  assign p_step = p_decide & ((p_continues & (p_slot_q < 6'd31)) | p_start);
  assign p_new_line = (p_slot_q[1:0] == 2'd3);
  assign p_last_word = p_continues & (p_mb_q == 7'd79) & (p_slot_q == 6'd30);
  assign p_linear_next = add_mod(p_linear_q, p_stride_q);
  assign p_line_next = add_mod(p_line_q, p_stride_q);
  assign p_word_slot = p_active_q & p_path_q & (p_slot_q < 6'd32);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_linear_q <= '0;
      p_line_q <= '0;
      p_address_q <= '0;
    end else if (p_step) begin
      if (p_stripe_start) begin
        p_linear_q <= '0;
        p_line_q <= '0;
        p_address_q <= '0;
      end else if (p_start) begin
        p_linear_q <= p_linear_next;
        p_line_q <= p_linear_next;
        p_address_q <= p_linear_next;
      end else if (p_last_word) begin
        p_linear_q <= p_linear_next;
        p_address_q <= LAST_ADDRESS;
      end else if (p_new_line) begin
        p_linear_q <= p_linear_next;
        p_line_q <= p_line_next;
        p_address_q <= p_line_next;
      end else begin
        p_linear_q <= p_linear_next;
        p_address_q <= add_mod(p_address_q, p_stride8_q);
      end
    end
  end

  // 8 times a read stride is the stride before it, because 8 x 320 = 1 (mod 2559).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_stride_q <= FIRST_READ_STRIDE;
      p_stride8_q <= 12'd1;
    end else if (p_step & p_last_word) begin
      p_stride_q <= next_stride(p_stride_q);
      p_stride8_q <= p_stride_q;
    end
  end

  // PREDICTIVE STREAM PROGRESS
  logic p_finish;

  assign p_finish = (p_decide & p_start & ~p_start_path)
                  | (step & (phase_q == P_READ_PHASE) & p_word_slot & (p_slot_q == 6'd31));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_finished_q <= '0;
      p_finished_parity_q <= 1'b0;
    end else if (p_finish) begin
      p_finished_q <= (p_finished_q == 7'd79) ? 7'd0 : p_finished_q + 7'd1;
      p_finished_parity_q <= p_finished_parity_q ^ (p_finished_q == 7'd79);
    end
  end

  // BANK PORTS
  // Each access is registered one cycle ahead. A read's two cycles lie in one slot, so with advance
  // changing only between slots a read is done or held with its slot, while the writer goes on.
  logic        t_load;
  logic        p_load;
  logic [4:0]  t_request;
  logic [4:0]  w_request;
  logic [4:0]  p_request;
  logic [4:0]  men_q;
  logic [4:0]  wen_q;
  logic [4:0]  ren_q;
  logic [4:0][8:0] address_q;
  logic [4:0][63:0] din_q;

  assign t_load = (phase_q == T_LOAD) & t_word_slot;
  assign p_load = (phase_q == P_LOAD) & p_word_slot;

  for (genvar b = 0; b < 5; b++) begin : g_bank
    assign t_request[b] = advance & t_load & (t_address_q[11:9] == 3'(b));
    assign w_request[b] = write_load & (write_address_q[11:9] == 3'(b));
    assign p_request[b] = advance & p_load & (p_address_q[11:9] == 3'(b));

    // Never two accesses to one bank in a cycle
    a_one_access : assert property (@(posedge clk) disable iff (!rst_n) $onehot0({t_request[b], w_request[b], p_request[b]}));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= '0;
      wen_q <= '0;
      ren_q <= '0;
    end else if (write_step) begin
      men_q <= t_request | w_request | p_request;
      wen_q <= w_request;
      ren_q <= t_request | p_request;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
    end else begin
      for (int b = 0; b < 5; b++) begin
        if (step & t_request[b]) begin
          address_q[b] <= t_address_q[8:0];
        end else if (write_step & w_request[b]) begin
          address_q[b] <= write_address_q[8:0];
        end else if (step & p_request[b]) begin
          address_q[b] <= p_address_q[8:0];
        end
      end
    end
  end

  // Write data get a register of their own in front of every bank, so each
  // bank's DIN pins are driven from nearby. The intake's word stays in place
  // from the load cycle until the write has been taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      din_q <= '0;
    end else begin
      for (int b = 0; b < 5; b++) begin
        if (write_step & w_request[b]) begin
          din_q[b] <= word_data;
        end
      end
    end
  end

  assign bank_men = men_q & {5{write_step}};
  assign bank_wen = wen_q;
  assign bank_ren = ren_q;
  assign bank_addr = address_q;
  assign bank_din = din_q;

  // READ CAPTURE
  // Captures follow the wrapper's own capture two clocks after the read, whatever advance does, because
  // another stream may read the same bank in the next advance cycle. The address still selects the bank then.
  logic [1:0]  t_capture_q;
  logic [1:0]  p_capture_q;
  logic [63:0] t_samples_q;
  logic [63:0] p_samples_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_capture_q <= '0;
      p_capture_q <= '0;
    end else begin
      t_capture_q <= {t_capture_q[0], step & (phase_q == T_READ) & t_word_slot};
      p_capture_q <= {p_capture_q[0], step & (phase_q == P_READ_PHASE) & p_word_slot};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_samples_q <= '0;
    end else if (t_capture_q[1]) begin
      t_samples_q <= bank_dout[t_address_q[11:9]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_samples_q <= '0;
    end else if (p_capture_q[1]) begin
      p_samples_q <= bank_dout[p_address_q[11:9]];
    end
  end

  // TRANSFORM WORDS
  logic t_valid_q;
  logic t_first_q;
  logic t_stripe_last;

  assign t_valid_next = step ? ((phase_q == T_SHOW) & t_word_slot) : t_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid_q <= 1'b0;
    end else begin
      t_valid_q <= t_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_first_q <= 1'b0;
    end else if (stripe_take) begin
      t_first_q <= 1'b1;
    end else if (step & t_valid_q) begin
      t_first_q <= 1'b0;
    end
  end

  assign t_stripe_last = (schedule_mb_q == 7'd79) & (schedule_slot_q == 6'd31);

  assign t_valid = t_valid_q;
  assign t_word.samples = t_samples_q;
  assign t_word.block = schedule_slot_q[4:3];
  assign t_word.line = schedule_slot_q[2:0];
  assign t_word.mb = schedule_mb_q;
  assign t_word.path_first = t_first_q;
  assign t_word.stripe_first = (schedule_mb_q == 7'd0) & (schedule_slot_q == 6'd0);
  assign t_word.stripe_last = t_stripe_last;
  assign t_word.frame_last = t_stripe_last & transform_tag_q.last;
  assign t_word.neighbours = 4'd0;
  assign t_word.tag = transform_tag_q;

  // PREDICTIVE WORDS
  logic       p_valid_q;
  logic       p_first_q;
  logic       p_stripe_last;
  logic [3:0] p_neighbours_q;
  logic [79:0] up_right_mask;
  logic [79:0] up_left_mask;
  logic [79:0] left_mask;

  assign up_right_mask = {1'b0, p_up_mask_q[79:1]};
  assign up_left_mask = {p_up_mask_q[78:0], 1'b0};
  assign left_mask = {p_mask_q[78:0], 1'b0};

  assign p_valid_next = step ? ((phase_q == P_SHOW) & p_word_slot) : p_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid_q <= 1'b0;
    end else begin
      p_valid_q <= p_valid_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_neighbours_q <= '0;
    end else if (step & p_load & (p_slot_q == 6'd0)) begin
      p_neighbours_q <= {up_right_mask[p_mb_q], up_left_mask[p_mb_q], p_up_mask_q[p_mb_q], left_mask[p_mb_q]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_first_q <= 1'b0;
    end else if (p_decide & p_stripe_start) begin
      p_first_q <= 1'b1;
    end else if (step & p_valid_q) begin
      p_first_q <= 1'b0;
    end
  end

  assign p_stripe_last = (p_mb_q == 7'd79) & (p_slot_q == 6'd31);

  assign p_valid = p_valid_q;
  assign p_word.samples = p_samples_q;
  assign p_word.block = p_slot_q[1:0];
  assign p_word.line = p_slot_q[4:2];
  assign p_word.mb = p_mb_q;
  assign p_word.path_first = p_first_q;
  assign p_word.stripe_first = (p_mb_q == 7'd0) & (p_slot_q == 6'd0);
  assign p_word.stripe_last = p_stripe_last;
  assign p_word.frame_last = p_stripe_last & p_tag_q.last;
  assign p_word.neighbours = p_neighbours_q;
  assign p_word.tag = p_tag_q;

  // ACTIVITY
  assign unit_on_d = word_valid
                   | (data_ready & mask_ready)
                   | schedule_active_q
                   | p_active_q
                   | (|start_delay_q)
                   | t_valid_q
                   | p_valid_q
                   | (|t_capture_q)
                   | (|p_capture_q)
                   | (|men_q);

  // The intake handshakes and the frame end are pulses that must clear before the root gate closes
  assign active = unit_on_d | word_take_q | mask_take_q | frame_done_q;

  // Words written and not yet read keep the unit's gate open but not the banks' gates, so the slot
  // phase runs until the last stripe of a frame has been read.
  assign stored = (write_index_q != 12'd0) | (write_parity_q != t_finished_parity_q) | (write_parity_q != p_finished_parity_q);

  // A replayed start always finds the predictive stream between MBs
  a_replay_free : assert property (@(posedge clk) disable iff (!rst_n) (p_decide & p_due) |-> ~p_continues);

  // A predictive read and its load never straddle a slot boundary
  a_read_in_slot : assert property (@(posedge clk) disable iff (!rst_n) P_READ_PHASE != 3'd0);

  // The hold changes only between slots
  a_hold_by_slot : assert property (@(posedge clk) disable iff (!rst_n) (phase_q != 3'd0) |-> (advance == $past(advance)));

endmodule
