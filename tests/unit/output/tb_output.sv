// Unit testbench of the Huffman coder, packer and rate buffer against the model.
`timescale 1ns/1ps
module tb_output;
  import venc_pkg::*;
  import venc_model_pkg::*;

  localparam int HUFFMAN_BLOCKS = 1500;
  localparam int PACKER_STRIPES = 150;
  localparam int RATEBUF_WORDS = 6000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  int passed = 0;
  int failed = 0;
  int done = 0;

  always #5 clk = ~clk;

  function automatic void check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("MISS %s", what);
    end
  endfunction

  // Drivers change inputs 1 ns after the edge, so that no input moves in the
  // time step of the edge that the gated clocks of the units see.
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  initial begin
    repeat (3) tick();
    rst_n = 1'b1;
  end

  // HUFFMAN CODER
  typedef struct {
    code_t code;
    bit    stripe_first;
    bit    stripe_last;
    bit    frame_last;
    longint taken;
  } expected_entry_t;

  logic   huffman_advance;
  coef_t  coef;
  logic   coef_valid;
  entry_t huffman_entry;
  logic   huffman_entry_valid;
  longint advance_cycle = 0;
  expected_entry_t huffman_expected[$];
  int     huffman_entries = 0;

  venc_huffman u_huffman (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .advance     (huffman_advance),
    .coef        (coef),
    .coef_valid  (coef_valid),
    .entry       (huffman_entry),
    .entry_valid (huffman_entry_valid)
  );

  always @(posedge clk) begin
    if (rst_n && huffman_advance) advance_cycle <= advance_cycle + 1;
  end

  function automatic int random_level(int kind, int k);
    int r;
    case (kind)
      0: begin
        r = $urandom_range(0, 99);
        if (k == 0) return $urandom_range(0, 400) - 200;
        if (r < 75) return 0;
        return $urandom_range(0, 60) - 30;
      end
      1: return $urandom_range(0, 4095) - 2048;
      2: return (k == 0 || k == 63) ? $urandom_range(0, 4095) - 2048 : 0;
      3: return (k == 1 || k == 49) ? $urandom_range(1, 1023) * (($urandom_range(0, 1) == 1) ? 1 : -1) : 0;
      4: return 0;
      5: begin
        r = $urandom_range(0, 7);
        case (r)
          0: return 2047;
          1: return -2048;
          2: return 1023;
          3: return -1023;
          4: return 1024;
          5: return -1024;
          6: return -1025;
          default: return 0;
        endcase
      end
      default: begin
        // runs of exactly 15, 16, 31, 32 and 47 zeros
        if (k == 0) return 7;
        if (k == 16 || k == 33 || k == 49 || k == 62) return k - 40;
        return 0;
      end
    endcase
  endfunction

  initial begin : huffman_driver
    int level[64];
    int dc_pred[3];
    code_queue_t codes;
    int kind;
    int block;
    bit path_first;
    bit stripe_first;
    bit stripe_last;
    bit frame_last;
    int n;
    bit sampled;
    expected_entry_t item;

    coef <= '0;
    coef_valid <= 1'b0;
    dc_pred = '{0, 0, 0};
    wait (rst_n);
    tick();
    for (int b = 0; b < HUFFMAN_BLOCKS; b++) begin
      kind = $urandom_range(0, 6);
      block = $urandom_range(0, 3);
      path_first = (b == 0) || ($urandom_range(0, 19) == 0);
      stripe_first = path_first && $urandom_range(0, 1);
      stripe_last = ($urandom_range(0, 15) == 0);
      frame_last = stripe_last && $urandom_range(0, 1);
      foreach (level[k]) level[k] = random_level(kind, k);
      if (path_first) dc_pred = '{0, 0, 0};
      codes.delete();
      huffman_block(block, level, dc_pred, codes);
      n = 0;
      for (int k = 0; k < 64; k++) begin
        coef_valid <= 1'b1;
        coef.level <= 12'(level[k]);
        coef.index <= 6'(k);
        coef.block <= 2'(block);
        coef.path_first <= path_first && k == 0;
        coef.stripe_first <= stripe_first && k == 0;
        coef.stripe_last <= stripe_last && k == 63;
        coef.frame_last <= frame_last && k == 63;
        do begin @(negedge clk); sampled = huffman_advance; tick(); end while (!sampled);
        if (k == 0 || level[k] != 0 || k == 63) begin
          item.code = codes[n];
          item.stripe_first = stripe_first && k == 0;
          item.stripe_last = stripe_last && k == 63;
          item.frame_last = frame_last && k == 63;
          item.taken = advance_cycle;
          huffman_expected.push_back(item);
          n++;
        end
      end
      check(n == codes.size(), $sformatf("huffman block %0d: %0d model entries, %0d coded coefficients", b, codes.size(), n));
      coef_valid <= 1'b0;
      repeat ($urandom_range(0, 3)) tick();
    end
    coef_valid <= 1'b0;
    repeat (40) tick();
    check(huffman_expected.size() == 0, $sformatf("huffman: %0d entries never came", huffman_expected.size()));
    $display("huffman: %0d entries checked", huffman_entries);
    done++;
  end

  initial begin : huffman_advance_driver
    huffman_advance <= 1'b1;
    forever begin
      tick();
      huffman_advance <= ($urandom_range(0, 9) < 8);
    end
  end

  always @(posedge clk) begin : huffman_monitor
    expected_entry_t item;
    longint unsigned mask;
    if (rst_n && huffman_advance && huffman_entry_valid) begin
      if (huffman_expected.size() == 0) begin
        check(0, "huffman: entry without a coefficient");
      end else begin
        item = huffman_expected.pop_front();
        huffman_entries++;
        check(huffman_entry.length == 7'(item.code.length) && huffman_entry.bits == item.code.bits,
              $sformatf("huffman entry %0d: %0d'h%0h, model %0d'h%0h", huffman_entries,
                        huffman_entry.length, huffman_entry.bits, item.code.length, item.code.bits));
        check(huffman_entry.stripe_first == item.stripe_first && huffman_entry.stripe_last == item.stripe_last &&
              huffman_entry.frame_last == item.frame_last, $sformatf("huffman entry %0d: flags", huffman_entries));
        // the edge in progress is advance edge advance_cycle + 1
        check(advance_cycle + 1 == item.taken + u_huffman.LATENCY,
              $sformatf("huffman entry %0d: latency %0d", huffman_entries, advance_cycle + 1 - item.taken));
      end
    end
  end

  // PACKER
  typedef struct {
    logic [63:0] word;
    bit          frame_last;
  } expected_word_t;

  typedef struct {
    int bits;
    int index;
    bit last;
  } expected_stripe_t;

  entry_t      transform_entry;
  logic        transform_entry_valid;
  entry_t      predict_entry;
  logic        predict_entry_valid;
  stripe_tag_t hdr_tag;
  logic [9:0]  hdr_level;
  logic [79:0] hdr_mask;
  logic        rbuf_almost_full;
  logic        test_stop;
  logic        slot_end;
  logic [2:0]  slot_phase = '0;
  logic        packer_advance;
  logic        pack_valid;
  logic [63:0] pack_word;
  logic        pack_frame_last;
  logic        stripe_done;
  logic [19:0] stripe_bits;
  logic [6:0]  stripe_index;
  logic        stripe_last;
  bit          packer_saturate = 0;
  int          packer_hold_cycles = 0;
  int          packer_words = 0;

  expected_word_t   packer_words_expected[$];
  expected_stripe_t packer_stripes_expected[$];

  venc_packer u_packer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .transform_entry       (transform_entry),
    .transform_entry_valid (transform_entry_valid),
    .predict_entry         (predict_entry),
    .predict_entry_valid   (predict_entry_valid),
    .hdr_tag               (hdr_tag),
    .hdr_level             (hdr_level),
    .hdr_mask              (hdr_mask),
    .rbuf_almost_full      (rbuf_almost_full),
    .test_stop             (test_stop),
    .slot_end              (slot_end),
    .advance               (packer_advance),
    .pack_valid            (pack_valid),
    .pack_word             (pack_word),
    .pack_frame_last       (pack_frame_last),
    .stripe_done           (stripe_done),
    .stripe_bits           (stripe_bits),
    .stripe_index          (stripe_index),
    .stripe_last           (stripe_last)
  );

  // Header word 1 goes out only in the cycle after header word 0, which has
  // already marked the head entry's header as sent. The header word 0
  // condition needs no header_second term of its own, and this checks why.
  assert property (@(posedge clk) disable iff (!rst_n) u_packer.header_second |-> u_packer.header_sent)
    else $error("header word 1 pending while the header is not marked as sent");

  // The level in the header follows the tag, and the hold loads in every eighth cycle.
  assign hdr_level = {hdr_tag.scale, hdr_tag.near};
  assign slot_end = (slot_phase == 3'd7);

  always @(posedge clk)
    slot_phase <= slot_phase + 3'd1;

  // Bits of a stripe in sending order, cut into words
  task automatic expect_stripe(stripe_tag_t tag, logic [79:0] mask, code_t codes[$], bit frame_last);
    bit bits[$];
    expected_word_t item;
    expected_stripe_t report;
    logic [127:0] header;
    header = {HEADER_SYNC, tag.stripe, tag.last, tag.near, 6'd0, tag.scale, mask[31:0], mask[63:32], 6'd0, tag.scale, tag.near, mask[79:64]};
    for (int i = 127; i >= 0; i--) bits.push_back(header[i]);
    foreach (codes[c]) begin
      for (int i = codes[c].length - 1; i >= 0; i--) bits.push_back(codes[c].bits[i]);
    end
    while (bits.size() % 64 != 0) bits.push_back(1'b0);
    report.bits = bits.size();
    report.index = tag.stripe;
    report.last = tag.last;
    packer_stripes_expected.push_back(report);
    for (int w = 0; w < bits.size() / 64; w++) begin
      for (int i = 0; i < 64; i++) item.word[63 - i] = bits[64 * w + i];
      item.frame_last = frame_last && (w == bits.size() / 64 - 1);
      packer_words_expected.push_back(item);
    end
  endtask

  function automatic stripe_tag_t random_tag(int stripe, bit last);
    stripe_tag_t tag;
    tag.stripe = 7'(stripe);
    tag.last = last;
    tag.near = 2'($urandom_range(0, 3));
    tag.scale = 8'($urandom_range(0, 255));
    return tag;
  endfunction

  initial begin : packer_driver
    stripe_tag_t tag;
    stripe_tag_t next_tag;
    logic [79:0] mask;
    logic [79:0] next_mask;
    code_t codes[$];
    code_t code;
    int count;
    int stripe;
    int frame_stripes;
    bit predictive;
    bit frame_last;
    entry_t entry;
    entry_t entries[$];
    bit sources[$];
    bit sampled;

    transform_entry <= '0;
    transform_entry_valid <= 1'b0;
    predict_entry <= '0;
    predict_entry_valid <= 1'b0;
    stripe = 0;
    frame_stripes = $urandom_range(1, 3);
    next_tag = random_tag(0, frame_stripes == 1);
    next_mask = {$urandom, $urandom, $urandom};
    hdr_tag <= next_tag;
    hdr_mask <= next_mask;
    wait (rst_n);
    tick();
    for (int s = 0; s < PACKER_STRIPES; s++) begin
      // the last 20 stripes carry an entry every cycle with the rate buffer never full
      packer_saturate = (s >= PACKER_STRIPES - 20);
      tag = next_tag;
      mask = next_mask;
      frame_last = tag.last;
      stripe = frame_last ? 0 : stripe + 1;
      if (frame_last) frame_stripes = $urandom_range(1, 3);
      next_tag = random_tag(stripe, stripe == frame_stripes - 1);
      next_mask = {$urandom, $urandom, $urandom};
      count = packer_saturate ? 300 : $urandom_range(2, 80);
      codes.delete();
      entries.delete();
      sources.delete();
      predictive = $urandom_range(0, 1);
      for (int e = 0; e < count; e++) begin
        if ($urandom_range(0, 7) == 0) predictive = ~predictive;
        if ($urandom_range(0, 15) == 0) begin
          code.length = predictive ? 32 : 64;
        end else begin
          code.length = predictive ? $urandom_range(1, 32) : $urandom_range(1, 59);
        end
        entry.bits = {$urandom, $urandom};
        entry.length = 7'(code.length);
        entry.stripe_first = (e == 0);
        entry.stripe_last = (e == count - 1);
        entry.frame_last = frame_last && (e == count - 1);
        code.bits = entry.bits & ((code.length == 64) ? '1 : ((64'd1 << code.length) - 1));
        codes.push_back(code);
        entries.push_back(entry);
        sources.push_back(predictive);
      end
      expect_stripe(tag, mask, codes, frame_last);

      foreach (entries[e]) begin
        while (!packer_saturate && $urandom_range(0, 3) == 0) begin
          transform_entry_valid <= 1'b0;
          predict_entry_valid <= 1'b0;
          tick();
        end
        transform_entry <= entries[e];
        predict_entry <= entries[e];
        transform_entry_valid <= !sources[e];
        predict_entry_valid <= sources[e];
        // garbage on the idle input
        if (sources[e]) transform_entry.bits <= {$urandom, $urandom};
        else predict_entry.bits <= {$urandom, $urandom};
        do begin @(negedge clk); sampled = packer_advance; tick(); end while (!sampled);
        if (e == 0) begin
          hdr_tag <= next_tag;
          hdr_mask <= next_mask;
        end
      end
    end
    transform_entry_valid <= 1'b0;
    predict_entry_valid <= 1'b0;
    repeat (40) tick();
    check(packer_words_expected.size() == 0, $sformatf("packer: %0d words never came", packer_words_expected.size()));
    check(packer_stripes_expected.size() == 0, $sformatf("packer: %0d stripe reports never came", packer_stripes_expected.size()));
    $display("packer: %0d words checked, %0d hold cycles over the last 20 stripes at one entry a cycle",
             packer_words, packer_hold_cycles);
    done++;
  end

  initial begin : packer_hold_driver
    rbuf_almost_full <= 1'b0;
    test_stop <= 1'b0;
    forever begin
      tick();
      if (packer_saturate) begin
        rbuf_almost_full <= 1'b0;
        test_stop <= 1'b0;
      end else begin
        if ($urandom_range(0, 19) == 0) rbuf_almost_full <= ~rbuf_almost_full;
        test_stop <= ($urandom_range(0, 63) == 0);
      end
    end
  end

  always @(posedge clk) begin : packer_monitor
    expected_word_t item;
    expected_stripe_t report;
    if (rst_n && packer_saturate && !packer_advance) packer_hold_cycles++;
    if (rst_n && pack_valid) begin
      if (packer_words_expected.size() == 0) begin
        check(0, "packer: word without entries");
      end else begin
        item = packer_words_expected.pop_front();
        packer_words++;
        check(pack_word == item.word && pack_frame_last == item.frame_last,
              $sformatf("packer word %0d: %h %0d, model %h %0d", packer_words, pack_word, pack_frame_last, item.word, item.frame_last));
      end
    end
    if (rst_n && stripe_done) begin
      if (packer_stripes_expected.size() == 0) begin
        check(0, "packer: stripe_done without a stripe");
      end else begin
        report = packer_stripes_expected.pop_front();
        check(stripe_bits == 20'(report.bits) && stripe_index == 7'(report.index) && stripe_last == report.last,
              $sformatf("packer stripe report: %0d %0d %0d, model %0d %0d %0d", stripe_bits, stripe_index, stripe_last,
                        report.bits, report.index, report.last));
      end
    end
  end

  // RATE BUFFER
  logic        rb_pack_valid;
  logic [63:0] rb_pack_word;
  logic        rb_pack_frame_last;
  logic        rb_almost_full;
  logic        rbuf_men;
  logic        rbuf_wen;
  logic        rbuf_ren;
  logic [8:0]  rbuf_addr;
  logic [63:0] rbuf_din;
  logic [63:0] rbuf_dout;
  logic        out_valid;
  logic        out_eof;
  logic [31:0] out_data;
  logic        out_ready;
  logic [9:0]  rb_level;
  int          rb_max_level = 0;
  int          rb_out_words = 0;
  int          rb_gap_cycles = 0;
  int          rb_streaming = 0;

  typedef struct {
    logic [31:0] data;
    bit          eof;
  } expected_half_t;

  expected_half_t rb_expected[$];

  venc_ratebuf u_ratebuf (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .pack_valid      (rb_pack_valid),
    .pack_word       (rb_pack_word),
    .pack_frame_last (rb_pack_frame_last),
    .almost_full     (rb_almost_full),
    .rbuf_men        (rbuf_men),
    .rbuf_wen        (rbuf_wen),
    .rbuf_ren        (rbuf_ren),
    .rbuf_addr       (rbuf_addr),
    .rbuf_din        (rbuf_din),
    .rbuf_dout       (rbuf_dout),
    .out_valid       (out_valid),
    .out_eof         (out_eof),
    .out_data        (out_data),
    .out_ready       (out_ready),
    .level           (rb_level)
  );

  venc_sram_1p u_rbuf (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .men           (rbuf_men),
    .wen           (rbuf_wen),
    .ren           (rbuf_ren),
    .addr          (rbuf_addr),
    .din           (rbuf_din),
    .dout          (rbuf_dout),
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

  // The source plays the packer: once almost_full is seen it may still send up to 17 words
  initial begin : ratebuf_driver
    int sent;
    int owed;
    int frame_words;
    logic [63:0] word;
    bit frame_last;
    expected_half_t half;

    rb_pack_valid <= 1'b0;
    rb_pack_word <= '0;
    rb_pack_frame_last <= 1'b0;
    owed = 17;
    frame_words = 0;
    wait (rst_n);
    tick();
    sent = 0;
    while (sent < RATEBUF_WORDS) begin
      if (!rb_almost_full) owed = 17;
      if ((!rb_almost_full || owed > 0) && ($urandom_range(0, 2) != 0 || sent > RATEBUF_WORDS - 400)) begin
        word = {$urandom, $urandom};
        frame_words++;
        // short frames first, then frames long enough to fill RBUF
        frame_last = (frame_words >= 22) && ($urandom_range(0, (sent < RATEBUF_WORDS / 4) ? 15 : 1500) == 0);
        if (frame_last) frame_words = 0;
        rb_pack_valid <= 1'b1;
        rb_pack_word <= word;
        rb_pack_frame_last <= frame_last;
        half.data = word[63:32];
        half.eof = 1'b0;
        rb_expected.push_back(half);
        half.data = word[31:0];
        half.eof = frame_last;
        rb_expected.push_back(half);
        sent++;
        if (rb_almost_full) owed--;
      end else begin
        rb_pack_valid <= 1'b0;
      end
      tick();
    end
    rb_pack_valid <= 1'b0;
    wait (rb_expected.size() == 0);
    repeat (10) tick();
    check(rb_max_level <= 505, $sformatf("ratebuf: level reached %0d", rb_max_level));
    check(!out_valid, "ratebuf: output still valid after the last word");
    // drain at full rate with no writes
    rb_streaming = 1;
    for (int i = 0; i < 300; i++) begin
      word = {$urandom, $urandom};
      rb_pack_valid <= 1'b1;
      rb_pack_word <= word;
      rb_pack_frame_last <= (i == 299);
      half.data = word[63:32];
      half.eof = 1'b0;
      rb_expected.push_back(half);
      half.data = word[31:0];
      half.eof = (i == 299);
      rb_expected.push_back(half);
      tick();
    end
    rb_pack_valid <= 1'b0;
    wait (out_valid);
    rb_streaming = 2;
    wait (rb_expected.size() == 0);
    check(rb_gap_cycles == 0, $sformatf("ratebuf: %0d idle output cycles while RBUF held data", rb_gap_cycles));
    $display("ratebuf: %0d words checked, highest level %0d", rb_out_words, rb_max_level);
    done++;
  end

  initial begin : ratebuf_ready_driver
    int phase;
    out_ready <= 1'b0;
    forever begin
      phase = $urandom_range(0, 3);
      repeat ($urandom_range(50, 3000)) begin
        tick();
        if (rb_streaming) out_ready <= 1'b1;
        else if (phase == 0) out_ready <= 1'b1;
        else if (phase == 1) out_ready <= $urandom_range(0, 1);
        else if (phase == 2) out_ready <= ($urandom_range(0, 7) == 0);
        else out_ready <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin : ratebuf_monitor
    expected_half_t half;
    if (rst_n && int'(rb_level) > rb_max_level) rb_max_level = rb_level;
    if (rb_streaming == 2 && !out_valid && rb_expected.size() != 0) begin
      rb_gap_cycles++;
      $display("ratebuf: idle output at %0t", $time);
    end
    if (rst_n && out_valid && out_ready) begin
      if (rb_expected.size() == 0) begin
        check(0, "ratebuf: word without a write");
      end else begin
        half = rb_expected.pop_front();
        rb_out_words++;
        check(out_data == half.data && out_eof == half.eof,
              $sformatf("ratebuf word %0d: %h %0d, model %h %0d", rb_out_words, out_data, out_eof, half.data, half.eof));
      end
    end
  end

  // END OF TEST
  initial begin
    wait (done == 3);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("output path mismatches");
    $finish;
  end

  initial begin
    #50ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("output unit test did not finish");
    $finish;
  end

endmodule
