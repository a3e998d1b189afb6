// Unit testbench of the predictive path against the reference model.
module tb_venc_predict;

  import venc_pkg::*;
  import venc_model_pkg::*;

  localparam int LATENCY = 32;
  localparam int STRIPES = 8;
  localparam int WINDOW = 14;          // MBs 0 to 13 and 77 to 79 can be masked
  localparam int MAX_CYCLES = 200000;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic advance = 1'b0;

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  read_word_t  p_word;
  logic        p_valid;
  logic        rec_men;
  logic        rec_wen;
  logic        rec_ren;
  logic [8:0]  rec_addr;
  logic [63:0] rec_din;
  logic [63:0] rec_dout;
  logic        ctx_rd_en;
  logic [7:0]  ctx_rd_addr;
  logic [31:0] ctx_rd_data;
  logic        ctx_wr_en;
  logic [7:0]  ctx_wr_addr;
  logic [31:0] ctx_wr_data;
  logic        code_valid;
  logic [7:0]  code_mapped;
  logic [3:0]  code_k;
  logic [1:0]  code_near;
  logic        code_stripe_first;
  logic        code_stripe_last;
  logic        code_frame_last;
  entry_t      entry;
  logic        entry_valid;

  // ROOT GATES
  // The top's root gates, with enables that open at least as early and close
  // no sooner than the top's registered ones.
  logic predict_clk;
  logic golomb_clk;
  logic predict_was_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      predict_was_active <= 1'b1;
    else
      predict_was_active <= u_predict.active;
  end

  venc_clock_gate u_root_predict (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (u_predict.active | predict_was_active | p_valid),
    .scan_en (1'b0),
    .gclk    (predict_clk)
  );

  venc_clock_gate u_root_golomb (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (code_valid | entry_valid | u_predict.active | predict_was_active | p_valid),
    .scan_en (1'b0),
    .gclk    (golomb_clk)
  );

  venc_predict u_predict (
    .clk               (predict_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .p_word            (p_word),
    .p_valid           (p_valid),
    .rec_men           (rec_men),
    .rec_wen           (rec_wen),
    .rec_ren           (rec_ren),
    .rec_addr          (rec_addr),
    .rec_din           (rec_din),
    .rec_dout          (rec_dout),
    .ctx_rd_en         (ctx_rd_en),
    .ctx_rd_addr       (ctx_rd_addr),
    .ctx_rd_data       (ctx_rd_data),
    .ctx_wr_en         (ctx_wr_en),
    .ctx_wr_addr       (ctx_wr_addr),
    .ctx_wr_data       (ctx_wr_data),
    .code_valid        (code_valid),
    .code_mapped       (code_mapped),
    .code_k            (code_k),
    .code_near         (code_near),
    .code_stripe_first (code_stripe_first),
    .code_stripe_last  (code_stripe_last),
    .code_frame_last   (code_frame_last)
  );

  venc_golomb u_golomb (
    .clk               (golomb_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .code_valid        (code_valid),
    .code_mapped       (code_mapped),
    .code_k            (code_k),
    .code_near         (code_near),
    .code_stripe_first (code_stripe_first),
    .code_stripe_last  (code_stripe_last),
    .code_frame_last   (code_frame_last),
    .entry             (entry),
    .entry_valid       (entry_valid)
  );

  tb_rec_memory u_rec (
    .clk  (clk),
    .men  (rec_men),
    .wen  (rec_wen),
    .ren  (rec_ren),
    .addr (rec_addr),
    .din  (rec_din),
    .dout (rec_dout)
  );

  tb_ctx_memory u_ctx (
    .clk     (clk),
    .rd_en   (ctx_rd_en),
    .rd_addr (ctx_rd_addr),
    .rd_data (ctx_rd_data),
    .wr_en   (ctx_wr_en),
    .wr_addr (ctx_wr_addr),
    .wr_data (ctx_wr_data)
  );

  // PICTURE CONTENT
  typedef enum int {
    CONTENT_FLAT,
    CONTENT_NOISE,
    CONTENT_RAMP,
    CONTENT_GRAIN,
    CONTENT_STRIPES,
    CONTENT_EXTREMES
  } content_t;

  function automatic int clip(int value);
    return value < 0 ? 0 : value > 255 ? 255 : value;
  endfunction

  function automatic int content_value(content_t kind, int base, int slope_x, int slope_y, int x, int y);
    case (kind)
      CONTENT_FLAT:     return base;
      CONTENT_NOISE:    return $urandom_range(255);
      CONTENT_RAMP:     return clip(base + slope_x * x + slope_y * y);
      CONTENT_GRAIN:    return clip(base + $urandom_range(6) - 3);
      CONTENT_STRIPES:  return ((x / 2 + y) % 2 == 0) ? clip(base) : clip(base + 40 * slope_x);
      default:          return $urandom_range(1) == 0 ? 0 : 255;
    endcase
  endfunction

  function automatic void fill_mb(int stripe, int mb);
    content_t kind = content_t'($urandom_range(5));
    int base = $urandom_range(255);
    int slope_x = $urandom_range(8) - 4;
    int slope_y = $urandom_range(8) - 4;
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 16; x++)
        pic_y[8 * stripe + y][16 * mb + x] = 8'(content_value(kind, base, slope_x, slope_y, x, y));
      for (int x = 0; x < 8; x++) begin
        pic_cb[8 * stripe + y][8 * mb + x] = 8'(content_value(kind, 255 - base, slope_y, slope_x, x, y));
        pic_cr[8 * stripe + y][8 * mb + x] = 8'(content_value(kind, base / 2 + 64, slope_x, -slope_y, x, y));
      end
    end
  endfunction

  // SCHEDULE AND EXPECTED ENTRIES
  typedef struct {
    code_t code;
    int    cycle;
    bit    stripe_first;
    bit    stripe_last;
    bit    frame_last;
  } expected_t;

  read_word_t schedule_word [MAX_CYCLES];
  bit         schedule_valid [MAX_CYCLES];
  expected_t  expected [$];
  int         schedule_end;

  function automatic logic [63:0] block_word(int stripe, int mb, int line, int block);
    logic [63:0] word;
    for (int i = 0; i < 8; i++) begin
      case (block)
        0:       word[8 * i +: 8] = pic_y[8 * stripe + line][16 * mb + i];
        1:       word[8 * i +: 8] = pic_y[8 * stripe + line][16 * mb + 8 + i];
        2:       word[8 * i +: 8] = pic_cb[8 * stripe + line][8 * mb + i];
        default: word[8 * i +: 8] = pic_cr[8 * stripe + line][8 * mb + i];
      endcase
    end
    return word;
  endfunction

  function automatic void build_test();
    int near_of [STRIPES];
    int time_now = 12;
    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      near_of[stripe] = stripe < 4 ? stripe : $urandom_range(3);
      for (int mb = 0; mb < 80; mb++) begin
        mask[stripe][mb] = (mb < WINDOW || mb >= 77) && $urandom_range(99) < 65;
        if (mb < WINDOW || mb >= 77)
          fill_mb(stripe, mb);
      end
    end

    for (int stripe = 0; stripe < STRIPES; stripe++) begin
      bit path_first = 1'b1;
      int near = near_of[stripe];
      predict_stripe_start(stripe, near);
      for (int mb = 0; mb < 80; mb++) begin
        code_queue_t codes;
        logic [3:0] neighbours;
        int gap;
        if (!mask[stripe][mb])
          continue;
        neighbours[0] = mb > 0 && mask[stripe][mb - 1];
        neighbours[1] = stripe > 0 && mask[stripe - 1][mb];
        neighbours[2] = stripe > 0 && mb > 0 && mask[stripe - 1][mb - 1];
        neighbours[3] = stripe > 0 && mb < 79 && mask[stripe - 1][mb + 1];

        for (int w = 0; w < 32; w++) begin
          read_word_t word;
          word = '0;
          word.samples = block_word(stripe, mb, w / 4, w % 4);
          word.block = 2'(w % 4);
          word.line = 3'(w / 4);
          word.mb = 7'(mb);
          word.path_first = w == 0 && path_first;
          word.stripe_first = w == 0 && mb == 0;
          word.stripe_last = w == 31 && mb == 79;
          word.frame_last = w == 31 && mb == 79 && stripe == STRIPES - 1;
          word.neighbours = neighbours;
          word.tag.stripe = 7'(stripe);
          word.tag.last = stripe == STRIPES - 1;
          word.tag.near = 2'(near);
          word.tag.scale = 8'd32;
          schedule_word[time_now + 8 * w] = word;
          schedule_valid[time_now + 8 * w] = 1'b1;
        end
        path_first = 1'b0;

        predict_mb(stripe, mb, near, codes);
        foreach (codes[s]) begin
          expected_t item;
          item.code = codes[s];
          item.cycle = time_now + LATENCY + s;
          item.stripe_first = s == 0 && mb == 0;
          item.stripe_last = s == 255 && mb == 79;
          item.frame_last = s == 255 && mb == 79 && stripe == STRIPES - 1;
          expected.push_back(item);
        end

        // Back to back mostly, sometimes a few empty slots or a long pause
        gap = $urandom_range(99);
        if (gap < 60)
          gap = 0;
        else if (gap < 90)
          gap = $urandom_range(3) + 1;
        else
          gap = $urandom_range(60) + 10;
        time_now += 256 + 8 * gap;
      end
    end
    schedule_end = time_now + LATENCY + 300;
  endfunction

  // STIMULUS
  int advance_count = 0;
  int freeze_percent = 10;
  int passed = 0;
  int failed = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("MISS %s at advance cycle %0d", what, advance_count);
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      if (advance) begin
        advance_count <= advance_count + 1;
        p_valid <= schedule_valid[advance_count + 1];
        p_word <= schedule_word[advance_count + 1];
      end
      advance <= $urandom_range(99) >= freeze_percent;
    end
  end

  // GATED CLOCK EDGES
  // Counted by the clock gate cell model of this testbench, over every gate
  // of the predictive path and its coder.
  int gated_edges = 0;

  // LINE REGISTER STORES
  // A reconstruction waits in the hold until an advance cycle stores it. The
  // line registers' write enable can then ignore advance and hold_valid
  // without a visible change, because nothing reads the hold's target while
  // the store is pending and a store with hold_valid low rewrites the value
  // already there. Both facts are checked here, since a change to the
  // pipeline depth would make that enable matter.
  logic       hold_target_read;
  logic [7:0] hold_target_value;

  always_comb begin
    case (u_predict.hold_plane)
      2'd0:    hold_target_value = u_predict.line_y[u_predict.hold_column];
      2'd1:    hold_target_value = u_predict.line_cb[u_predict.hold_column[2:0]];
      default: hold_target_value = u_predict.line_cr[u_predict.hold_column[2:0]];
    endcase
    hold_target_read = (u_predict.sample_valid && u_predict.plane == u_predict.hold_plane)
                       || (u_predict.write_y0 && u_predict.hold_plane == 2'd0 && !u_predict.hold_column[3])
                       || (u_predict.write_y1 && u_predict.hold_plane == 2'd0 && u_predict.hold_column[3])
                       || (u_predict.write_cb && u_predict.hold_plane == 2'd1)
                       || (u_predict.write_cr && u_predict.hold_plane == 2'd2);
  end

  assert property (@(posedge clk) disable iff (!rst_n) u_predict.hold_valid |-> !hold_target_read)
    else $error("line register read while its store is pending");
  assert property (@(posedge clk) disable iff (!rst_n) !u_predict.hold_valid |-> hold_target_value == u_predict.hold_value)
    else $error("line register differs from the stored hold");

  // ENTRY CHECK
  always @(posedge clk) begin
    if (rst_n && advance) begin
      if (expected.size() > 0 && expected[0].cycle == advance_count) begin
        automatic expected_t item = expected.pop_front();
        check(entry_valid
              && entry.length == 7'(item.code.length)
              && entry.bits == 64'(item.code.bits)
              && entry.stripe_first == item.stripe_first
              && entry.stripe_last == item.stripe_last
              && entry.frame_last == item.frame_last,
              $sformatf("entry %0h/%0d, model %0h/%0d", entry.bits, entry.length, item.code.bits, item.code.length));
      end else if (entry_valid) begin
        check(1'b0, "entry outside its cycle");
      end
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    p_valid = 1'b0;
    p_word = '0;
    build_test();
    check(u_golomb.LATENCY == LATENCY, "latency constant");

    // Reset held from power-up with no data: the registers behind the unit
    // gates must still see clock edges and take their reset values
    repeat (5) @(posedge clk);
    @(negedge clk);
    check(gated_edges > 0, "no gated clock edge while the reset is held");
    check({code_valid, code_mapped, code_k, code_near, code_stripe_first, code_stripe_last, code_frame_last} === '0
          && {ctx_rd_en, ctx_rd_addr, ctx_wr_en, ctx_wr_addr} === '0 && !$isunknown(ctx_wr_data)
          && {rec_men, rec_wen, rec_ren, rec_din} === '0
          && {entry_valid, entry} === '0,
          $sformatf("outputs not at their reset values while the reset is held: code %b %h %h %h, ctx %b %h %b %h %h, rec %b%b%b %h, entry %b %h",
                    code_valid, code_mapped, code_k, code_near, ctx_rd_en, ctx_rd_addr, ctx_wr_en, ctx_wr_addr, ctx_wr_data,
                    rec_men, rec_wen, rec_ren, rec_din, entry_valid, entry));
    rst_n <= 1'b1;

    while (advance_count < schedule_end)
      @(posedge clk);

    // Long freeze, then a drained path that no longer asks for its root gate
    freeze_percent = 0;
    repeat (20) @(posedge clk);
    check(expected.size() == 0, "entries never produced");
    check(!u_predict.active && !u_predict.p_valid, "predictive root gate request low when idle");
    check(!entry_valid, "coder idle");

    // No gated clock runs while nothing is offered
    gated_edges = 0;
    repeat (100) @(posedge clk);
    check(gated_edges == 0, $sformatf("%0d gated clock edges in 100 idle cycles", gated_edges));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("predictive path mismatches");
    $finish;
  end

endmodule
