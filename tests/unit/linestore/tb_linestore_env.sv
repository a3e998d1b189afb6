// Intake and line store with five banks, driven by random sources and checked word by word.
module tb_linestore_env #(
  parameter int PRED_LAG = 200,
  parameter int TRANSFORM_LANES = 8,
  parameter int SEED = 1
) (
  input  logic clk,
  output logic done,
  output int   passed,
  output int   failed
);
  import venc_pkg::*;

  // FRAME PLAN
  // Frame 2 is lost to a reset between its msk_sof and its pix_sof, frame 4 to a reset inside its mask.
  localparam int FRAMES = 6;
  localparam int PIXELS_PER_STRIPE = 8 * 1280;
  localparam int SPURIOUS_SOF_PIXEL = 5000;
  localparam longint TIMEOUT_CYCLES = 64'd3000000;

  int          frame_stripes [FRAMES] = '{3, 2, 1, 2, 2, 1};
  bit          frame_checked [FRAMES] = '{1, 1, 0, 1, 1, 1};
  logic [79:0] plan_mask [FRAMES][3];

  typedef struct {
    int frame;
    int stripe;
    int mb;
    int word;
    int index;
    bit first;
  } item_t;

  item_t  t_expected [$];
  item_t  p_expected [$];
  longint mb_start [int];
  int     mb_epoch [int];
  int     mb_slots [int];

  // HASHES
  function automatic int unsigned mix(input int unsigned value);
    int unsigned h;
    h = value ^ (value >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [7:0] sample(input int frame, input int stripe, input int line, input int column, input int chroma);
    int unsigned key;
    key = SEED * 1000003 + frame * 7919 + stripe * 104729 + line * 15485863 + column * 2 + chroma;
    return 8'(mix(key));
  endfunction

  function automatic logic [63:0] word_samples(input int frame, input int stripe, input int mb, input int block, input int line);
    logic [63:0] word;
    for (int i = 0; i < 8; i++) begin
      case (block)
        0: word[8 * i +: 8] = sample(frame, stripe, line, 16 * mb + i, 0);
        1: word[8 * i +: 8] = sample(frame, stripe, line, 16 * mb + 8 + i, 0);
        2: word[8 * i +: 8] = sample(frame, stripe, line, 16 * mb + 2 * i, 1);
        default: word[8 * i +: 8] = sample(frame, stripe, line, 16 * mb + 2 * i + 1, 1);
      endcase
    end
    return word;
  endfunction

  function automatic logic [1:0] near_of(input int stripe);
    return 2'(stripe + SEED);
  endfunction

  function automatic logic [7:0] scale_of(input int stripe);
    return 8'(stripe * 5 + 1);
  endfunction

  function automatic logic [9:0] level_of(input int stripe);
    return 10'(stripe * 37 + SEED);
  endfunction

  function automatic int power320(input int exponent);
    int value;
    value = 1;
    for (int i = 0; i < exponent; i++) begin
      value = (value * 320) % 2559;
    end
    return value;
  endfunction

  // DEVICES
  logic        rst_n;
  logic        advance;
  logic        pix_valid;
  logic        pix_ready;
  logic        pix_sof;
  logic [15:0] pix_data;
  logic        msk_valid;
  logic        msk_ready;
  logic        msk_sof;
  logic [31:0] msk_data;
  logic [6:0]  cfg_frame_stripes;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_take;
  logic        mask_valid;
  logic [79:0] mask_bits;
  logic        mask_first;
  logic        mask_last;
  logic        mask_take;
  logic        sof_error;
  logic        input_stall;
  logic        measure_done;
  logic [18:0] measure_masked;
  logic [18:0] measure_unmasked;
  logic        rate_ready;
  logic [9:0]  hdr_level;
  logic        slot_end;
  logic [4:0]       bank_men;
  logic [4:0]       bank_wen;
  logic [4:0]       bank_ren;
  logic [4:0][8:0]  bank_addr;
  logic [4:0][63:0] bank_din;
  logic [4:0][63:0] bank_dout;
  read_word_t  t_word;
  logic        t_valid;
  read_word_t  p_word;
  logic        p_valid;
  stripe_tag_t hdr_tag;
  logic [79:0] hdr_mask;
  logic [6:0]  tag_stripe;
  logic        frame_done;
  logic        busy;

  venc_intake u_intake (
    .clk               (clk),
    .unit_clk          (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_sof           (pix_sof),
    .pix_data          (pix_data),
    .msk_valid         (msk_valid),
    .msk_ready         (msk_ready),
    .msk_sof           (msk_sof),
    .msk_data          (msk_data),
    .cfg_frame_stripes (cfg_frame_stripes),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_take         (word_take),
    .mask_valid        (mask_valid),
    .mask_bits         (mask_bits),
    .mask_first        (mask_first),
    .mask_last         (mask_last),
    .mask_take         (mask_take),
    .measure_done      (measure_done),
    .measure_group     (4'd0),
    .measure_masked    (measure_masked),
    .measure_unmasked  (measure_unmasked),
    .sof_error         (sof_error),
    .input_stall       (input_stall)
  );

  venc_linestore #(
    .TRANSFORM_LANES (TRANSFORM_LANES),
    .PRED_LAG        (PRED_LAG)
  ) u_linestore (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .advance    (advance),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_take  (word_take),
    .mask_valid (mask_valid),
    .mask_bits  (mask_bits),
    .mask_first (mask_first),
    .mask_last  (mask_last),
    .mask_take  (mask_take),
    .bank_men   (bank_men),
    .bank_wen   (bank_wen),
    .bank_ren   (bank_ren),
    .bank_addr  (bank_addr),
    .bank_din   (bank_din),
    .bank_dout  (bank_dout),
    .t_word     (t_word),
    .t_valid    (t_valid),
    .p_word     (p_word),
    .p_valid    (p_valid),
    .hdr_tag    (hdr_tag),
    .hdr_level  (hdr_level),
    .hdr_mask   (hdr_mask),
    .tag_stripe (tag_stripe),
    .rate_ready (rate_ready),
    .tag_near   (near_of(int'(tag_stripe))),
    .tag_scale  (scale_of(int'(tag_stripe))),
    .tag_level  (level_of(int'(tag_stripe))),
    .slot_end   (slot_end),
    .frame_done (frame_done),
    .busy       (busy)
  );

  for (genvar b = 0; b < 5; b++) begin : g_bank

    venc_sram_1p u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .men           (bank_men[b]),
      .wen           (bank_wen[b]),
      .ren           (bank_ren[b]),
      .addr          (bank_addr[b]),
      .din           (bank_din[b]),
      .dout          (bank_dout[b]),
      .bist_en       (1'b0),
      .bist_men      (1'b0),
      .bist_wen      (1'b0),
      .bist_ren      (1'b0),
      .bist_addr     (9'd0),
      .bist_din      (64'd0),
      .bist_bm       (64'd0),
      .test_clock_on (1'b0),
      .men_block     (1'b0)
    );
  end

  // RESULTS
  int fail_prints;

  function automatic void pass();
    passed++;
  endfunction

  function automatic void fail(input string message);
    failed++;
    if (fail_prints < 20) begin
      $display("FAIL lag %0d lanes %0d: %s", PRED_LAG, TRANSFORM_LANES, message);
    end
    fail_prints++;
  endfunction

  // STATE SHARED BY THE SOURCES
  bit     mask_sof_sent [FRAMES];
  bit     pixel_first_sent [FRAMES];
  bit     reset_one_done;
  bit     reset_two_done;
  bit     mask_wait_reset;
  int     pixel_frame;
  int     pixel_index;
  longint cycle;
  longint advance_count;
  int     epoch;
  int     transform_count;                    // transform MBs started since the last reset
  int     transform_epoch;

  function automatic bit frames_delivered(input int last_frame);
    bit t_done;
    bit p_done;
    t_done = (t_expected.size() == 0) || (t_expected[0].frame > last_frame);
    p_done = (p_expected.size() == 0) || (p_expected[0].frame > last_frame);
    return t_done && p_done;
  endfunction

  // EXPECTED STREAMS
  initial begin
    int index;
    item_t item;
    for (int f = 0; f < FRAMES; f++) begin
      for (int s = 0; s < 3; s++) begin
        for (int m = 0; m < 80; m++) begin
          plan_mask[f][s][m] = 1'(mix(SEED * 77 + f * 1000 + s * 100 + m) >> 7);
        end
      end
    end
    plan_mask[0][0] = '0;
    plan_mask[1][1] = '1;
    plan_mask[3][0][0] = 1'b1;
    plan_mask[3][0][79] = 1'b0;
    plan_mask[3][1][0] = 1'b0;
    plan_mask[3][1][79] = 1'b1;
    index = 0;
    for (int f = 0; f < FRAMES; f++) begin
      if (frame_checked[f]) begin
        for (int s = 0; s < frame_stripes[f]; s++) begin
          bit t_first;
          bit p_first;
          t_first = 1'b1;
          p_first = 1'b1;
          for (int m = 0; m < 80; m++) begin
            mb_slots[index] = 32;
            for (int w = 0; w < 32; w++) begin
              item.frame = f;
              item.stripe = s;
              item.mb = m;
              item.word = w;
              item.index = index;
              if (plan_mask[f][s][m]) begin
                item.first = p_first;
                p_expected.push_back(item);
                p_first = 1'b0;
              end else begin
                item.first = t_first;
                t_expected.push_back(item);
                t_first = 1'b0;
              end
            end
            index++;
          end
        end
      end
    end
  end

  // RESET AND ADVANCE
  // Holds last whole slots. Most are short, and a few are long enough for the
  // writer to use up the reads' line of read-ahead and stop the input.
  int freeze_left;
  int reset_left;
  int long_holds;

  // Reset starts high so that a two-state simulator still sees the asynchronous edge.
  initial begin
    rst_n = 1'b1;
    advance = 1'b0;
    #1 rst_n = 1'b0;
    freeze_left = 0;
    reset_left = 4;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_left > 0) begin
      reset_left <= reset_left - 1;
      rst_n <= (reset_left == 1);
    end else if (!reset_one_done && pixel_frame == 2 && mask_sof_sent[2] && frames_delivered(1)) begin
      reset_one_done <= 1'b1;
      rst_n <= 1'b0;
      reset_left <= 3;
    end else if (!reset_two_done && mask_wait_reset && frames_delivered(3)) begin
      reset_two_done <= 1'b1;
      rst_n <= 1'b0;
      reset_left <= 5;
    end

    if (slot_end) begin
      if (freeze_left > 1) begin
        freeze_left <= freeze_left - 1;
        advance <= 1'b0;
      end else if (freeze_left == 0 && ($urandom % 160) == 0) begin
        if (($urandom % 16) == 0) begin
          freeze_left <= 400 + $urandom % 400;
          long_holds++;
        end else begin
          freeze_left <= 1 + $urandom % 40;
        end
        advance <= 1'b0;
      end else begin
        freeze_left <= 0;
        advance <= 1'b1;
      end
    end
  end

  // RATE DECISION
  // The decision of a stripe comes a random time after its measure, and is used by its MB 0.
  int decision_wait;

  initial begin
    rate_ready = 1'b0;
    decision_wait = -1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rate_ready <= 1'b0;
      decision_wait <= -1;
    end else begin
      if (measure_done) begin
        decision_wait <= ($urandom % 4 == 0) ? 600 + $urandom % 3000 : $urandom % 80;
      end else if (decision_wait > 0) begin
        decision_wait <= decision_wait - 1;
      end else if (decision_wait == 0) begin
        rate_ready <= 1'b1;
        decision_wait <= -1;
      end
      if (mask_take) begin
        rate_ready <= 1'b0;
      end
    end
  end

  // PIXEL SOURCE
  int pixel_rate;

  initial begin
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_data = '0;
    pixel_frame = 0;
    pixel_index = 0;
    pixel_rate = 40 + (SEED * 17) % 50;
  end

  always @(posedge clk) begin
    bit offered;
    offered = pix_valid;
    if (pix_valid && pix_ready) begin
      if (pixel_index == 0) begin
        pixel_first_sent[pixel_frame] = 1'b1;
      end
      pixel_index++;
      if (pixel_index == frame_stripes[pixel_frame] * PIXELS_PER_STRIPE) begin
        pixel_index = 0;
        pixel_frame++;
      end
      offered = 1'b0;
      pix_valid <= 1'b0;
    end
    if (!offered && pixel_frame < FRAMES) begin
      bit allowed;
      allowed = ($urandom % 100) < pixel_rate;
      if (pixel_index == 0) begin
        allowed = allowed && mask_sof_sent[pixel_frame];
        allowed = allowed && !(pixel_frame == 2 && !reset_one_done);
      end
      if (allowed) begin
        int stripe;
        int line;
        int column;
        stripe = pixel_index / PIXELS_PER_STRIPE;
        line = (pixel_index / 1280) % 8;
        column = pixel_index % 1280;
        pix_sof <= (pixel_index == 0) ? (pixel_frame != 1) : (pixel_frame == 0 && pixel_index == SPURIOUS_SOF_PIXEL);
        pix_data <= {sample(pixel_frame, stripe, line, column, 1), sample(pixel_frame, stripe, line, column, 0)};
      end
      pix_valid <= allowed;
    end
  end

  // MASK SOURCE
  int mask_frame;
  int mask_stripe;
  int mask_word;

  initial begin
    msk_valid = 1'b0;
    msk_sof = 1'b0;
    msk_data = '0;
    mask_frame = 0;
    mask_stripe = 0;
    mask_word = 0;
    mask_wait_reset = 1'b0;
    cfg_frame_stripes = 7'(frame_stripes[0]);
  end

  always @(posedge clk) begin
    bit offered;
    offered = msk_valid;
    if (msk_valid && msk_ready) begin
      if (mask_stripe == 0 && mask_word == 0) begin
        mask_sof_sent[mask_frame] = 1'b1;
      end
      mask_word++;
      if (mask_word == 3) begin
        mask_word = 0;
        mask_stripe++;
        if (mask_stripe == frame_stripes[mask_frame]) begin
          mask_stripe = 0;
          mask_frame++;
        end
      end
      offered = 1'b0;
      msk_valid <= 1'b0;
    end
    mask_wait_reset = (mask_frame == 4) && (mask_stripe == 1) && (mask_word == 2) && !reset_two_done;
    if (!offered && mask_frame < FRAMES) begin
      bit allowed;
      allowed = ($urandom % 100) < 30;
      if (mask_stripe == 0 && mask_word == 0 && mask_frame > 0) begin
        allowed = allowed && pixel_first_sent[mask_frame - 1];
      end
      allowed = allowed && !mask_wait_reset;
      if (allowed) begin
        logic [95:0] padded;
        padded = {16'(mix(mask_frame * 31 + mask_stripe)), plan_mask[mask_frame][mask_stripe]};
        msk_sof <= (mask_stripe == 0 && mask_word == 0);
        msk_data <= padded[32 * mask_word +: 32];
        if (mask_stripe == 0 && mask_word == 0) begin
          cfg_frame_stripes <= 7'(frame_stripes[mask_frame]);
        end
      end
      msk_valid <= allowed;
    end
  end

  // CHECKS ON WORDS
  function automatic void check_word(input bit predictive, input read_word_t got, input longint when);
    item_t       item;
    read_word_t  want;
    int          block;
    int          line;
    int          frame;
    int          stripe;
    int          mb;
    logic [79:0] above;
    longint      start;
    string       name;

    name = predictive ? "predictive" : "transform";
    if (predictive ? (p_expected.size() == 0) : (t_expected.size() == 0)) begin
      fail($sformatf("%s word mb %0d with nothing expected", name, got.mb));
      return;
    end
    item = predictive ? p_expected.pop_front() : t_expected.pop_front();
    frame = item.frame;
    stripe = item.stripe;
    mb = item.mb;
    block = predictive ? item.word % 4 : item.word / 8;
    line = predictive ? item.word / 4 : item.word % 8;
    above = (stripe > 0) ? plan_mask[frame][stripe - 1] : 80'd0;

    want.samples = word_samples(frame, stripe, mb, block, line);
    want.block = 2'(block);
    want.line = 3'(line);
    want.mb = 7'(mb);
    want.path_first = item.first;
    want.stripe_first = (mb == 0) && (item.word == 0);
    want.stripe_last = (mb == 79) && (item.word == 31);
    want.frame_last = want.stripe_last && (stripe == frame_stripes[frame] - 1);
    want.neighbours = '0;
    if (predictive) begin
      want.neighbours[3] = (mb < 79) ? above[mb + 1] : 1'b0;
      want.neighbours[2] = (mb > 0) ? above[mb - 1] : 1'b0;
      want.neighbours[1] = above[mb];
      want.neighbours[0] = (mb > 0) ? plan_mask[frame][stripe][mb - 1] : 1'b0;
    end
    want.tag.stripe = 7'(stripe);
    want.tag.last = (stripe == frame_stripes[frame] - 1);
    want.tag.near = near_of(stripe);
    want.tag.scale = scale_of(stripe);

    if (got !== want) begin
      fail($sformatf("%s frame %0d stripe %0d mb %0d word %0d: got %h want %h", name, frame, stripe, mb, item.word, got, want));
    end else begin
      pass();
    end

    // Schedule timing: word w at S + 8w, and S + PRED_LAG on the predictive stream
    start = when - 8 * item.word - (predictive ? PRED_LAG : 0);

    // Below 8 lanes the transform MBs since a reset take 37, 36, 37, 36, 37, 36 and 37 slots, and again.
    if (item.word == 0 && !predictive && TRANSFORM_LANES < 8) begin
      if (transform_epoch != epoch) begin
        transform_count = 0;
        transform_epoch = epoch;
      end
      mb_slots[item.index] = (transform_count % 7) % 2 == 0 ? 37 : 36;
      transform_count++;
    end

    if (item.word == 0) begin
      mb_start[item.index] = start;
      mb_epoch[item.index] = epoch;
      if (mb_start.exists(item.index - 1) && mb_epoch[item.index - 1] == epoch) begin
        longint gap;
        gap = start - mb_start[item.index - 1];
        if (gap < 8 * mb_slots[item.index - 1] || gap % 8 != 0) begin
          fail($sformatf("%s mb %0d starts %0d cycles after the one before", name, mb, gap));
        end else begin
          pass();
        end
      end
      if (mb_start.exists(item.index + 1) && mb_epoch[item.index + 1] == epoch) begin
        longint gap;
        gap = mb_start[item.index + 1] - start;
        if (gap < 8 * mb_slots[item.index] || gap % 8 != 0) begin
          fail($sformatf("%s mb %0d starts %0d cycles before the next", name, mb, gap));
        end else begin
          pass();
        end
      end
    end else if (!mb_start.exists(item.index) || mb_start[item.index] != start) begin
      fail($sformatf("%s frame %0d stripe %0d mb %0d word %0d out of step", name, frame, stripe, mb, item.word));
    end

    if (want.stripe_first) begin
      stripe_tag_t tag_want;
      tag_want = want.tag;
      if (hdr_tag !== tag_want || hdr_level !== level_of(stripe) || hdr_mask !== plan_mask[frame][stripe]) begin
        fail($sformatf("header of frame %0d stripe %0d: tag %h level %0d mask %h", frame, stripe, hdr_tag, hdr_level, hdr_mask));
      end else begin
        pass();
      end
    end
  endfunction

  // MONITORS
  bit     unread [5][512];
  longint writes;
  int     frame_done_count;
  int     sof_error_count;
  bit     stall_pending;
  bit     reset_before;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (pix_ready !== 1'b0 || msk_ready !== 1'b0) begin
        fail("a ready output is high in reset");
      end
      for (int b = 0; b < 5; b++) begin
        for (int a = 0; a < 512; a++) begin
          unread[b][a] = 1'b0;
        end
      end
      writes = 0;
      advance_count = 0;
      if (reset_before) begin
        epoch++;
      end
      if (reset_two_done) begin
        while (t_expected.size() > 0 && t_expected[0].frame == 4) begin
          void'(t_expected.pop_front());
        end
        while (p_expected.size() > 0 && p_expected[0].frame == 4) begin
          void'(p_expected.pop_front());
        end
      end
      reset_before = 1'b0;
      stall_pending = 1'b0;
    end else begin
      reset_before = 1'b1;

      for (int b = 0; b < 5; b++) begin
        if (bank_men[b] && bank_wen[b]) begin
          int address;
          int stripe;
          int index;
          int want;
          address = 512 * b + int'(bank_addr[b]);
          stripe = int'(writes / 2560);
          index = int'(writes % 2560);
          want = (index == 2559) ? 2559 : (power320(stripe) * index) % 2559;
          if (unread[b][bank_addr[b]]) begin
            fail($sformatf("write %0d overwrites an unread word at %0d", writes, address));
          end
          if (address != want) begin
            fail($sformatf("write %0d of stripe %0d at %0d, expected %0d", index, stripe, address, want));
          end
          unread[b][bank_addr[b]] = 1'b1;
          writes++;
        end
        if (bank_men[b] && bank_ren[b]) begin
          unread[b][bank_addr[b]] = 1'b0;
        end
      end

      if (advance && t_valid) begin
        check_word(1'b0, t_word, advance_count);
      end
      if (advance && p_valid) begin
        check_word(1'b1, p_word, advance_count);
      end
      if (advance) begin
        advance_count++;
      end

      if (frame_done) begin
        frame_done_count++;
      end
      if (sof_error) begin
        sof_error_count++;
      end
      if (input_stall !== stall_pending) begin
        fail("input_stall does not follow pix_valid and pix_ready");
      end
      stall_pending = pix_valid && !pix_ready;
    end
  end

  // READ PACING AND DECISIONS
  // MB m of stripe k starts only once word 32m - 320 of stripe k+1 is written, except in a frame's
  // last stripe, and MB 0 only with the stripe's decision ready.
  int schedule_stripes;
  int ahead_binds;

  always @(posedge clk) begin
    if (!rst_n) begin
      schedule_stripes = 0;
    end else begin
      if (u_linestore.stripe_take && !rate_ready) begin
        fail("a stripe starts without its rate decision");
      end
      if (u_linestore.decide && u_linestore.start) begin
        int m;
        int k;
        longint needed;
        m = int'(u_linestore.next_mb_q);
        k = (m == 0) ? schedule_stripes : schedule_stripes - 1;
        needed = 64'(2560 * (k + 1) + 32 * m - 319);
        if (!(m != 0 && u_linestore.transform_tag_q.last)) begin
          if (writes < needed) begin
            fail($sformatf("MB %0d of stripe %0d starts after %0d writes, before word %0d of the next stripe", m, k, writes, 32 * m - 320));
          end else begin
            pass();
          end
        end
        if (m == 0) begin
          schedule_stripes = schedule_stripes + 1;
        end
      end
      if (u_linestore.decide && !u_linestore.mb_continues && u_linestore.mask_ready && !u_linestore.ahead_ready
          && ((u_linestore.write_parity_q != u_linestore.next_parity_q) || (u_linestore.write_index_q[11:2] >= 10'd561 + 10'(u_linestore.next_mb_q)))) begin
        ahead_binds++;
      end
    end
  end

  // ACTIVITY MEASURE
  // At the end of line 6 the intake's sums must match those of the stripe's samples.
  int measures_checked;

  function automatic void check_measure(input int frame, input int stripe);
    int want [10][2];
    int luma;
    int chroma;
    for (int g = 0; g < 10; g++) begin
      want[g][0] = 0;
      want[g][1] = 0;
    end
    for (int line = 0; line < 7; line++) begin
      for (int column = 0; column < 1280; column++) begin
        luma = (column > 0) ? int'(sample(frame, stripe, line, column, 0)) - int'(sample(frame, stripe, line, column - 1, 0)) : 0;
        chroma = (column > 1) ? int'(sample(frame, stripe, line, column, 1)) - int'(sample(frame, stripe, line, column - 2, 1)) : 0;
        want[column / 128][plan_mask[frame][stripe][column / 16]] += (luma < 0 ? -luma : luma) + (chroma < 0 ? -chroma : chroma);
      end
    end
    for (int g = 0; g < 10; g++) begin
      if (int'(u_intake.masked_q[g]) != want[g][1] || int'(u_intake.unmasked_q[g]) != want[g][0]) begin
        fail($sformatf("activity of frame %0d stripe %0d group %0d: %0d and %0d, expected %0d and %0d", frame, stripe, g,
                       u_intake.masked_q[g], u_intake.unmasked_q[g], want[g][1], want[g][0]));
      end else begin
        pass();
      end
    end
    measures_checked++;
  endfunction

  // The intake is at most three pixels behind the port, well inside the stripe.
  always @(posedge clk) begin
    if (rst_n && measure_done && frame_checked[pixel_frame] && pixel_index > 3) begin
      check_measure(pixel_frame, (pixel_index - 4) / PIXELS_PER_STRIPE);
    end
  end

  // IN-PLACE RULE COVERAGE
  // Long holds and, below 8 lanes, slow reads make the writer wait for the streams.
  int waits_transform;
  int waits_predictive;

  always @(posedge clk) begin
    if (rst_n && u_linestore.write_step && u_linestore.phase_q == 3'd3 && word_valid) begin
      if (u_linestore.t_finished_parity_q != u_linestore.write_parity_q && u_linestore.t_finished_q <= u_linestore.write_index_q[11:5]) begin
        waits_transform++;
      end
      if (u_linestore.p_finished_parity_q != u_linestore.write_parity_q && u_linestore.p_finished_q <= u_linestore.write_index_q[11:5]) begin
        waits_predictive++;
      end
    end
  end

  // TRANSFORM PROGRESS PHASE
  // The transform stream's finished count changes and is compared only on odd
  // slot phases. Bit 0 of its register is then not needed to hold the count
  // (see the survivors record), which must be revisited if either moves.
  int finishes_checked;
  int loads_checked;

  always @(posedge clk) begin
    if (rst_n && u_linestore.t_finish) begin
      if (u_linestore.phase_q[0])
        finishes_checked++;
      else
        fail($sformatf("transform MB finished on slot phase %0d", u_linestore.phase_q));
    end
    if (rst_n && u_linestore.write_load) begin
      if (u_linestore.phase_q[0])
        loads_checked++;
      else
        fail($sformatf("writer compared the finished counts on slot phase %0d", u_linestore.phase_q));
    end
  end

  // END OF RUN
  initial begin
    done = 1'b0;
    passed = 0;
    failed = 0;
    fail_prints = 0;
    epoch = 0;
    wait (pixel_frame == FRAMES && t_expected.size() == 0 && p_expected.size() == 0 || cycle > TIMEOUT_CYCLES);
    repeat (50) @(posedge clk);
    if (cycle > TIMEOUT_CYCLES) begin
      fail($sformatf("timeout with %0d transform and %0d predictive words missing", t_expected.size(), p_expected.size()));
    end
    if (frame_done_count == 4) begin
      pass();
    end else begin
      fail($sformatf("%0d frame_done pulses, expected 4", frame_done_count));
    end
    if (sof_error_count == 2) begin
      pass();
    end else begin
      fail($sformatf("%0d sof_error pulses, expected 2", sof_error_count));
    end
    if (finishes_checked > 0 && loads_checked > 0) begin
      pass();
    end else begin
      fail($sformatf("%0d transform MB finishes and %0d writer loads seen", finishes_checked, loads_checked));
    end
    // Long holds make the writer wait on the stream that trails, and below 8 lanes on both
    if (waits_predictive > 0 && (TRANSFORM_LANES >= 8 || waits_transform > 0)) begin
      pass();
    end else begin
      fail($sformatf("writer waited %0d times for the transform stream and %0d for the predictive", waits_transform, waits_predictive));
    end
    // With the input offered in more than half the cycles the writer runs at full load, where the read-ahead
    // never binds. Slower inputs must see it bind, except at 7 lanes, where the reads trail the input.
    if (long_holds > 0 && measures_checked >= 8
        && ((pixel_rate >= 50) ? (ahead_binds == 0) : (TRANSFORM_LANES < 8 || ahead_binds > 0))) begin
      pass();
    end else begin
      fail($sformatf("%0d long holds, %0d MB starts held by the read-ahead at %0d%% input, %0d measures checked", long_holds, ahead_binds, pixel_rate, measures_checked));
    end
    $display("lag %0d lanes %0d: %0d long holds, writer waits %0d and %0d, %0d MB starts held by the read-ahead, %0d measures checked",
             PRED_LAG, TRANSFORM_LANES, long_holds, waits_transform, waits_predictive, ahead_binds, measures_checked);
    for (int i = 0; i < 2000 && busy !== 1'b0; i++) begin
      @(posedge clk);
    end
    if (busy === 1'b0) begin
      pass();
    end else begin
      fail("busy 2000 cycles after the last frame");
    end
    $display("lag %0d lanes %0d: %0d passed, %0d failed after %0d cycles", PRED_LAG, TRANSFORM_LANES, passed, failed, cycle);
    done = 1'b1;
  end

endmodule
