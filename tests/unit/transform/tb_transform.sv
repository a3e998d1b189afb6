// Unit testbench of the transform and quantizer against the model functions.
module tb_transform #(
  parameter int LANES = 8,
  parameter int SEED = 1,
  parameter int MACROBLOCKS = 72
);
  import venc_pkg::*;
  import transform_test_pkg::*;

  // Below 8 lanes transform MBs take 37 and 36 slots in turn and blocks leave 72 cycles apart.
  localparam int LATENCY = (LANES < 8) ? 155 : 106;
  localparam int BLOCK_PERIOD = (LANES < 8) ? 72 : 64;

  logic            clk;
  logic            rst_n;
  logic            advance;
  read_word_t      t_word;
  logic            t_valid;
  coef_t           coef;
  logic            coef_valid;
  logic [7:0][11:0] column_coef;
  logic [2:0]      column_index;
  logic            column_valid;
  logic            column_pending;
  logic [1:0]      column_block;
  logic [7:0]      column_scale;
  logic            column_path_first;
  logic            column_stripe_first;
  logic            column_stripe_last;
  logic            column_frame_last;

  // DEVICES UNDER TEST
  venc_dct #(
    .TRANSFORM_LANES (LANES)
  ) u_dct (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .advance             (advance),
    .t_word              (t_word),
    .t_valid             (t_valid),
    .column_coef         (column_coef),
    .column_index        (column_index),
    .column_valid        (column_valid),
    .column_pending      (column_pending),
    .column_block        (column_block),
    .column_scale        (column_scale),
    .column_path_first   (column_path_first),
    .column_stripe_first (column_stripe_first),
    .column_stripe_last  (column_stripe_last),
    .column_frame_last   (column_frame_last)
  );

  venc_quant #(
    .TRANSFORM_LANES (LANES)
  ) u_quant (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .advance             (advance),
    .column_coef         (column_coef),
    .column_index        (column_index),
    .column_valid        (column_valid),
    .column_pending      (column_pending),
    .column_block        (column_block),
    .column_scale        (column_scale),
    .column_path_first   (column_path_first),
    .column_stripe_first (column_stripe_first),
    .column_stripe_last  (column_stripe_last),
    .column_frame_last   (column_frame_last),
    .coef                (coef),
    .coef_valid          (coef_valid)
  );

  initial clk = 1'b0;
  always #5 clk = !clk;

  // MACROBLOCK PLAN
  typedef struct {
    int stripe;
    int mb;
    int start;
    int scale;
    bit path_first;
    bit stripe_first;
    bit stripe_last;
    bit frame_last;
  } plan_t;

  plan_t plan [$];
  read_word_t words [int];
  coef_t expected [int];
  int passed;
  int failed;
  int advance_count;
  int last_cycle;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  // One of several kinds of content for the four blocks of an MB.
  function automatic void fill_macroblock(int stripe, int mb, int kind);
    int value;
    int base;

    base = pick(0, 255);
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 16; c++) begin
        case (kind)
          0: value = pick(0, 255);
          1: value = base;
          2: value = ((r + c) % 2 == 0) ? 0 : 255;
          3: value = ((r + c) % 2 == 0) ? 255 : 0;
          4: value = (c % 2 == 0) ? 0 : 255;
          5: value = (r % 2 == 0) ? 255 : 0;
          6: value = (r * 8 + c * 4 + base) % 256;
          7: value = (r < 4) ? 0 : 255;
          default: value = pick(0, 1) * 255;
        endcase
        pic_y[8 * stripe + r][16 * mb + c] = 8'(value);
        if (c < 8) begin
          pic_cb[8 * stripe + r][8 * mb + c] = 8'((kind == 0) ? pick(0, 255) : value);
          pic_cr[8 * stripe + r][8 * mb + c] = 8'((kind == 0) ? pick(0, 255) : 255 - value);
        end
      end
    end
  endfunction

  function automatic byte unsigned sample_of(int stripe, int mb, int block, int line, int column);
    case (block)
      0: return pic_y[8 * stripe + line][16 * mb + column];
      1: return pic_y[8 * stripe + line][16 * mb + 8 + column];
      2: return pic_cb[8 * stripe + line][8 * mb + column];
      default: return pic_cr[8 * stripe + line][8 * mb + column];
    endcase
  endfunction

  task automatic build_plan();
    int start;
    int stripe;
    int mb;
    int scale;
    int scales [8];
    bit first_in_stripe;
    int level [64];
    read_word_t word;
    coef_t entry;

    scales = '{32, 1, 2, 255, 16, 64, 100, 7};
    start = 20;
    stripe = 0;
    mb = -1;
    scale = 32;
    first_in_stripe = 1'b1;

    for (int n = 0; n < MACROBLOCKS; n++) begin
      plan_t item;

      // Next transform MB of this stripe, or the start of a new stripe.
      mb = mb + pick(1, 12);
      if (mb > 79 || pick(0, 9) == 0) begin
        stripe++;
        mb = pick(0, 1) * pick(0, 3);
        scale = (pick(0, 1) == 0) ? scales[pick(0, 7)] : pick(1, 255);
        first_in_stripe = 1'b1;
      end
      if (n == MACROBLOCKS - 1 || pick(0, 7) == 0)
        mb = 79;

      item.stripe = stripe;
      item.mb = mb;
      item.start = start;
      item.scale = scale;
      item.path_first = first_in_stripe;
      item.stripe_first = mb == 0;
      item.stripe_last = mb == 79;
      item.frame_last = mb == 79 && n == MACROBLOCKS - 1;
      plan.push_back(item);
      first_in_stripe = 1'b0;

      fill_macroblock(stripe, mb, pick(0, 8));

      for (int w = 0; w < 32; w++) begin
        word = '0;
        for (int i = 0; i < 8; i++)
          word.samples[8*i +: 8] = sample_of(stripe, mb, w / 8, w % 8, i);
        word.block = 2'(w / 8);
        word.line = 3'(w % 8);
        word.mb = 7'(mb);
        word.path_first = item.path_first && w == 0;
        word.stripe_first = item.stripe_first && w == 0;
        word.stripe_last = item.stripe_last && w == 31;
        word.frame_last = item.frame_last && w == 31;
        word.neighbours = 4'(pick(0, 15));
        word.tag.stripe = 7'(stripe);
        word.tag.last = item.frame_last;
        word.tag.near = 2'(pick(0, 3));
        word.tag.scale = 8'(scale);
        words[start + 8 * w] = word;
      end

      for (int b = 0; b < 4; b++) begin
        transform_block(stripe, mb, b, scale, level);
        for (int z = 0; z < 64; z++) begin
          entry = '0;
          entry.level = 12'(level[z]);
          entry.index = 6'(z);
          entry.block = 2'(b);
          entry.path_first = item.path_first && b == 0 && z == 0;
          entry.stripe_first = item.stripe_first && b == 0 && z == 0;
          entry.stripe_last = item.stripe_last && b == 3 && z == 63;
          entry.frame_last = item.frame_last && b == 3 && z == 63;
          expected[start + LATENCY + BLOCK_PERIOD * b + z] = entry;
        end
      end

      // Mostly back to back, sometimes a few empty slots, now and then long enough to drain.
      if (LANES < 8)
        start += (n % 7) % 2 == 0 ? 296 : 288;
      else
        start += 256;
      case (pick(0, 9))
        0, 1, 2, 3, 4: ;
        5, 6, 7: start += 8 * pick(1, 5);
        8: start += 8 * pick(6, 40);
        default: start += 8 * pick(0, 1);
      endcase
    end
    last_cycle = start + LATENCY + 300;
  endtask

  // STIMULUS AND CHECK
  // Inputs change at the falling edge. The word on t_word is always the one
  // of the next advance cycle, as a frozen source would hold it.
  int freeze;

  initial begin
    void'($urandom(SEED));
    passed = 0;
    failed = 0;
    advance_count = 0;
    freeze = 0;
    rst_n = 1'b0;
    advance = 1'b0;
    t_valid = 1'b0;
    t_word = '0;
    build_plan();
    $display("transform unit test: %0d lanes, %0d MBs, seed %0d", LANES, plan.size(), SEED);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (advance_count <= last_cycle) begin
      @(negedge clk);

      if (freeze > 0) begin
        freeze--;
        advance = 1'b0;
      end else if (pick(0, 19) == 0) begin
        freeze = (pick(0, 3) == 0) ? pick(10, 40) : pick(0, 3);
        advance = 1'b0;
      end else
        advance = 1'b1;

      t_valid = words.exists(advance_count);
      t_word = '0;
      if (t_valid)
        t_word = words[advance_count];

      if (advance) begin
        #1;
        if (expected.exists(advance_count)) begin
          if (coef_valid === 1'b1 && coef === expected[advance_count])
            passed++;
          else begin
            failed++;
            if (failed <= 20)
              $display("MISS cycle %0d: valid %b got %p expected %p", advance_count, coef_valid, coef, expected[advance_count]);
          end
        end else if (coef_valid !== 1'b0) begin
          failed++;
          if (failed <= 20)
            $display("MISS cycle %0d: unexpected coefficient %p", advance_count, coef);
        end
        advance_count++;
      end
    end

    // Neither unit may ask for its root gate once the path is empty.
    repeat (4) @(negedge clk);
    if (u_dct.active === 1'b0 && u_quant.active === 1'b0)
      passed++;
    else begin
      failed++;
      $display("MISS: root gate requests still up after the path drained");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("transform unit test: %0d checks failed", failed);
    $finish;
  end

  // OPERAND STABILITY
  // Lane operands may change only at an edge that follows a cycle with a row
  // or column in the lanes.
  for (genvar l = 0; l < LANES; l++) begin : g_operand_check
    logic [21:0] previous;
    logic        data_present;

    always @(posedge clk) begin
      data_present <= u_dct.row_slot || u_dct.column_slot || (u_dct.engine_step && (u_dct.row_present || u_dct.column_present));
      previous <= {u_dct.g_lane[l].u_lane.operand_data, u_dct.g_lane[l].u_lane.operand_coefficient};
    end

    always @(negedge clk) begin
      if (rst_n && !data_present) begin
        assert ({u_dct.g_lane[l].u_lane.operand_data, u_dct.g_lane[l].u_lane.operand_coefficient} == previous)
        else begin
          failed++;
          $display("MISS: lane %0d operands changed with no data in the path", l);
        end
      end
    end
  end

endmodule
