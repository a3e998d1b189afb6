// Self-checking top-level testbench of the encoder against the reference model.
module venc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import venc_model_pkg::*;
  import venc_cases_pkg::*;
  import venc_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_FRAME = 12'h004;
  localparam logic [11:0] REG_RATE_BASE = 12'h008;
  localparam logic [11:0] REG_RATE_DRAIN = 12'h00C;
  localparam logic [11:0] REG_RATE_LEVEL = 12'h010;
  localparam logic [11:0] REG_RATE_STEP = 12'h014;
  localparam logic [11:0] REG_RATE_TARGET = 12'h018;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h024;
  localparam logic [11:0] REG_STRIPE_BITS = 12'h028;
  localparam logic [11:0] REG_STALL_COUNT = 12'h02C;
  localparam logic [31:0] ID_VALUE = 32'h56454E43;
  localparam int STATUS_SOF_ERROR = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_CFG_PENDING = 2;

  // RESETS AND TIMEOUTS
  localparam realtime APB_PERIOD = 40.0ns;
  localparam realtime CORE_RESET_LENGTH = 4 * APB_PERIOD;   // rst_n alone, and both resets
  localparam realtime APB_RESET_LENGTH = 2 * APB_PERIOD;    // longer than 4 clk cycles
  localparam int APB_TIMEOUT = 64;
  localparam int PROGRESS_TIMEOUT = 20000;
  localparam int IDLE_CYCLES = 20000;
  localparam int TEST_EXIT_CYCLES = 27;   // SRAM test exit until the core is out of reset
  localparam int SETTING_LINE = 3;         // input line of a stripe at which its RATE_BASE is written

  // Tasks drive inputs this long after a clock edge, because a nonblocking
  // assignment in an initial block is not ordered after the design's flops in
  // every simulator.
  localparam realtime DRIVE_SKEW = 1.0ns;

  // CLOCKS
  real period_ns = 8.51;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  // DUT
  logic        rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic        pix_sof = 1'b0;
  logic [15:0] pix_data = '0;
  logic        msk_valid = 1'b0;
  logic        msk_ready;
  logic        msk_sof = 1'b0;
  logic [31:0] msk_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        out_eof;
  logic [31:0] out_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        tst_en = 1'b0;
  logic [3:0]  tst_sel = '0;
  logic [8:0]  tst_addr = '0;
  logic        tst_men = 1'b0;
  logic        tst_wen = 1'b0;
  logic        tst_ren = 1'b0;
  logic [63:0] tst_din = '0;
  logic [63:0] tst_bm = '0;
  logic [63:0] tst_dout;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  venc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_sof     (pix_sof),
    .pix_data    (pix_data),
    .msk_valid   (msk_valid),
    .msk_ready   (msk_ready),
    .msk_sof     (msk_sof),
    .msk_data    (msk_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_eof     (out_eof),
    .out_data    (out_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tst_en      (tst_en),
    .tst_sel     (tst_sel),
    .tst_addr    (tst_addr),
    .tst_men     (tst_men),
    .tst_wen     (tst_wen),
    .tst_ren     (tst_ren),
    .tst_din     (tst_din),
    .tst_bm      (tst_bm),
    .tst_dout    (tst_dout)
  );

  // RUN STATE
  string test_name = "workload";
  int lanes = 8;                            // transform lanes of the design
  int unsigned seed = 1;
  longint cycle = 0;
  longint last_progress = 0;
  bit monitor_on = 1'b0;
  bit failed = 1'b0;
  string first_failure = "";
  int frame_number = 0;
  longint refused_cycles = 0;
  int failure_count = 0;
  string case_name = "";
  string case_results[$];
  realtime run_limit = 8ms;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void fail(string reason);
    $display("ERROR at %t, cycle %0d: %s", $realtime, cycle, reason);
    if (!failed)
      first_failure = reason;
    failed = 1'b1;
    failure_count++;
  endfunction

  // A run without +case runs every case of its test.
  function automatic bit case_selected(string name);
    return case_name == "" || case_name == name;
  endfunction

  task automatic finish_run();
    foreach (case_results[i])
      $display("%s", case_results[i]);
    if (failed)
      $display("BENCH FAIL %s", first_failure);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // EXPECTED STREAM
  typedef struct {
    int unsigned word;
    bit eof;
    int frame;
    int index;
    int stripe;
    int mb;
  } expected_t;

  expected_t expected[$];
  venc_frame frames[int];
  int show_words = 0;
  int epoch = 0;
  int mask_sof_epoch[int];
  bit core_down = 1'b0;
  int frames_expected = 0;
  int frames_received = 0;
  longint words_received = 0;
  longint words_lost = 0;
  int mismatch_frame = -1;
  int mismatch_words = 0;

  function automatic void expect_frame(venc_frame frame);
    foreach (frame.words[i])
      expected.push_back('{frame.words[i], frame.eofs[i], frame.number, i, frame.origins[i].stripe, frame.origins[i].mb});
    frames_expected++;
  endfunction

  function automatic string place(expected_t item);
    if (item.mb < 0)
      return $sformatf("stripe %0d header", item.stripe);
    if (item.mb > 79)
      return $sformatf("stripe %0d padding", item.stripe);
    return $sformatf("stripe %0d MB %0d", item.stripe, item.mb);
  endfunction

  // Transfers from the start of a core reset or SRAM test to the end of the
  // core's restart are lost, and so is every frame in flight.
  function automatic void core_down_begin();
    if (expected.size() != 0)
      $display("core restart at cycle %0d drops %0d words from frame %0d on", cycle, expected.size(), expected[0].frame);
    foreach (expected[i])
      if (expected[i].eof)
        frames_expected--;
    expected.delete();
    epoch++;
    core_down = 1'b1;
  endfunction

  function automatic void core_down_end();
    epoch++;
    core_down = 1'b0;
    refused_cycles = 0;
  endfunction

  function automatic int first_difference(expected_t item);
    logic [31:0] difference = out_data ^ item.word;
    for (int bit_index = 31; bit_index >= 0; bit_index--)
      if (difference[bit_index] !== 1'b0)
        return 32 * item.index + 31 - bit_index;
    return 32 * item.index;
  endfunction

  // OUTPUT SINK
  typedef enum int {READY_ALWAYS, READY_LINK, READY_STALLS, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  real link_words_per_cycle = 0.0;
  real link_credit = 0.0;
  int stall_lengths[$];
  int stall_left = 0;
  int ready_left = 0;
  int ready_percent = 60;

  function automatic void plan_stalls(int rounds);
    int lengths[$];
    stall_lengths.delete();
    for (int round = 0; round < rounds; round++) begin
      lengths.delete();
      for (int length = 1; length <= 40; length++)
        lengths.push_back(length);
      lengths.shuffle();
      foreach (lengths[i])
        stall_lengths.push_back(lengths[i]);
    end
  endfunction

  always @(posedge clk) begin
    case (ready_mode)
      READY_ALWAYS:
        out_ready <= 1'b1;
      READY_LINK: begin
        link_credit += link_words_per_cycle;
        out_ready <= link_credit >= 1.0;
        if (link_credit >= 1.0)
          link_credit -= 1.0;
      end
      READY_STALLS:
        if (stall_left > 0) begin
          out_ready <= 1'b0;
          stall_left--;
        end
        else if (ready_left > 0) begin
          out_ready <= 1'b1;
          ready_left--;
        end
        else begin
          out_ready <= 1'b1;
          if (stall_lengths.size() == 0)
            plan_stalls(1);
          stall_left = stall_lengths.pop_front();
          ready_left = 0;
        end
      default:
        out_ready <= $urandom_range(0, 99) < ready_percent;
    endcase
  end

  // Lengths of the runs of out_ready low with a word waiting throughout
  int out_hold_run = 0;
  int out_hold_lengths[int];

  always @(posedge clk)
    if (out_valid === 1'b1 && !out_ready)
      out_hold_run++;
    else begin
      if (out_hold_run != 0 && out_valid === 1'b1)
        out_hold_lengths[out_hold_run] = out_hold_lengths.exists(out_hold_run) ? out_hold_lengths[out_hold_run] + 1 : 1;
      out_hold_run = 0;
    end

  always @(posedge clk)
    if (monitor_on && rst_n && out_valid === 1'b1 && out_ready) begin
      expected_t item;
      last_progress = cycle;
      if (core_down)
        words_lost++;
      else if (expected.size() == 0) begin
        words_received++;
        fail($sformatf("word %08h (eof %0b) with no frame expected", out_data, out_eof));
      end
      else begin
        words_received++;
        item = expected.pop_front();
        rate_follow(item);
        if (item.index < show_words)
          $display("frame %0d word %0d: got %08h eof %0b, expected %08h eof %0b", item.frame, item.index, out_data, out_eof, item.word, item.eof);
        if (out_data !== item.word || out_eof !== item.eof) begin
          if (mismatch_frame != item.frame) begin
            fail($sformatf("frame %0d word %0d (%s): got %08h eof %0b, expected %08h eof %0b", item.frame, item.index, place(item), out_data, out_eof, item.word, item.eof));
            if (out_data !== item.word)
              $display("first differing bit %0d of the frame, in %s", first_difference(item), frames[item.frame].code_at(first_difference(item)));
            mismatch_frame = item.frame;
          end
          mismatch_words++;
        end
        if (item.eof) begin
          frames_received++;
          if (mismatch_frame == item.frame) begin
            $display("frame %0d: %0d of %0d words differ", item.frame, mismatch_words, item.index + 1);
            finish_run();
          end
        end
      end
    end

  `include "venc_rate_monitor.svh"

  // Control outputs must be known once reset has acted.
  always @(posedge clk)
    if (monitor_on && rst_n)
      if ($isunknown({pix_ready, msk_ready, out_valid}) || (out_valid && $isunknown({out_eof, out_data})))
        fail("unknown value on a core output");

  // PIXEL SOURCE
  typedef enum int {PACE_FULL, PACE_RATE, PACE_RANDOM, PACE_LINES} pace_mode_t;
  pace_mode_t pixel_mode = PACE_FULL;
  real pixels_per_cycle = 0.5;
  real pixel_credit = 0.0;
  int pixel_percent = 70;
  venc_frame pixel_plan[$];
  venc_frame pixel_frame;
  int pixel_index = 0;
  bit pixel_hold = 1'b0;
  int pix_sof_done = -1;
  int mask_sof_done = -1;
  longint pixels_accepted = 0;
  longint first_pixel_cycle = -1;
  longint last_pixel_cycle = -1;
  realtime first_pixel_time = 0;
  realtime last_pixel_time = 0;
  longint pixel_stall_cycles = 0;
  longint window_first_pixel = -1;
  longint window_last_pixel = -1;
  longint window_first_cycle = -1;
  longint window_last_cycle = -1;
  longint stripe_start_cycle[$];
  bit count_stalls = 1'b0;
  int hold_run = 0;
  int hold_lengths[int];

  // VIDEO TIMING
  // A line starts every line_period_ns and arrives at full rate, or with
  // line_spread its pixels come evenly over the line period. A frame of 720
  // lines is followed by 30 blank lines.
  real line_period_ns = 0.0;
  realtime video_origin = 0;
  longint video_line_base = 0;
  bit line_spread = 1'b0;

  function automatic bit line_open(int index);
    longint line = video_line_base + index / WIDTH;
    real column_ns = line_spread ? (index % WIDTH) * line_period_ns / WIDTH : 0.0;
    return pixel_mode != PACE_LINES || $realtime >= video_origin + (line * line_period_ns + column_ns) * 1ns;
  endfunction

  function automatic void video_frame_done(venc_frame frame);
    video_line_base += 8 * frame.settings.frame_stripes + (frame.settings.frame_stripes == 90 ? 30 : 0);
  endfunction

  function automatic void video_start(real period_ns_of_line);
    pixel_mode = PACE_LINES;
    line_period_ns = period_ns_of_line;
    video_origin = $realtime;
    video_line_base = 0;
  endfunction

  // MASK QUEUE
  // A frame's first mask word waits for the previous frame's first pixel.
  venc_frame mask_plan[$];
  venc_frame mask_frame;
  int mask_index = 0;
  int mask_gap = 0;
  int mask_gap_max = 3;
  bit mask_hold = 1'b0;
  bit pixel_with_mask = 1'b0;

  // The mask of stripe k+1 may be offered from the first pixel of stripe k
  // on, and must be complete before pixel MASK_DEADLINE of stripe k+1. A late
  // mask starts MASK_LATE_START pixels before its deadline, and the pixel
  // source waits for it there.
  localparam int STRIPE_PIXELS = 8 * WIDTH;
  localparam int MASK_LEAD_STRIPES = 1;
  localparam int MASK_DEADLINE = 0;
  localparam int MASK_LATE_START = 4;

  typedef enum int {MASK_FREE, MASK_EARLY, MASK_LATE} mask_timing_t;
  mask_timing_t mask_timing = MASK_FREE;
  longint timing_pixel_base = 0;
  longint masks_complete = 0;
  longint mask_refused = 0;
  longint pixel_mask_waits = 0;
  bit mask_taken = 1'b0;

  function automatic void mask_timing_start(mask_timing_t timing);
    mask_timing = timing;
    timing_pixel_base = pixels_accepted;
    masks_complete = 0;
    mask_refused = 0;
    pixel_mask_waits = 0;
    mask_gap = 0;
  endfunction

  function automatic bit mask_stripe_open();
    longint pixels = pixels_accepted - timing_pixel_base;
    case (mask_timing)
      MASK_EARLY: return masks_complete < MASK_LEAD_STRIPES || pixels > (masks_complete - MASK_LEAD_STRIPES) * STRIPE_PIXELS;
      MASK_LATE: return pixels >= masks_complete * STRIPE_PIXELS + MASK_DEADLINE - MASK_LATE_START;
      default: return 1'b1;
    endcase
  endfunction

  // The next pixel needs the mask of its stripe once it reaches the deadline.
  function automatic bit pixel_mask_done();
    longint pixels = pixels_accepted - timing_pixel_base;
    return mask_timing == MASK_FREE || pixels < MASK_DEADLINE || masks_complete > (pixels - MASK_DEADLINE) / STRIPE_PIXELS;
  endfunction

  function automatic void frame_started(venc_frame frame);
    // The first mask word may transfer at the same edge.
    if (msk_valid && msk_ready === 1'b1 && msk_sof && mask_frame == frame)
      mask_sof_epoch[frame.number] = epoch;
    pix_sof_done = frame.number;
    if (mask_sof_epoch.exists(frame.number) && mask_sof_epoch[frame.number] == epoch)
      expect_frame(frame);
    else
      $display("frame %0d is not coded: its mask start came before the last core restart", frame.number);
  endfunction

  // After a core reset a frame's first pixel may come in the cycle of its
  // first mask word, which the mask source offers when mask_hold is low.
  function automatic bit pixel_with_mask_offered();
    return pixel_with_mask && !pixel_hold && !mask_hold && mask_index == 0 && mask_plan.size() != 0
           && mask_plan[0] == pixel_plan[0] && pix_sof_done >= mask_plan[0].number - 1;
  endfunction

  always @(posedge clk) begin
    if (pix_valid && pix_ready === 1'b1) begin
      pixels_accepted++;
      last_progress = cycle;
      if (first_pixel_cycle < 0) begin
        first_pixel_cycle = cycle;
        first_pixel_time = $realtime;
      end
      last_pixel_cycle = cycle;
      last_pixel_time = $realtime;
      if (pixels_accepted == window_first_pixel)
        window_first_cycle = cycle;
      if (pixels_accepted == window_last_pixel)
        window_last_cycle = cycle;
      if (pixels_accepted % 10240 == 1)
        stripe_start_cycle.push_back(cycle);
      if (pixel_index == 0)
        frame_started(pixel_frame);
      pixel_index++;
      pixel_credit -= 1.0;
      if (pixel_index == pixel_frame.pixels.size()) begin
        video_frame_done(pixel_frame);
        void'(pixel_plan.pop_front());
        pixel_index = 0;
      end
    end
    else if (pix_valid && count_stalls)
      pixel_stall_cycles++;

    if (pix_valid && pix_ready === 1'b0 && monitor_on && rst_n && !core_down)
      refused_cycles++;

    if (pix_valid && pix_ready !== 1'b1 && count_stalls)
      hold_run++;
    else if (hold_run != 0) begin
      hold_lengths[hold_run] = hold_lengths.exists(hold_run) ? hold_lengths[hold_run] + 1 : 1;
      hold_run = 0;
    end

    // The cap keeps a stalled source from bursting, and still keeps the fraction.
    pixel_credit += pixel_mode == PACE_RATE ? pixels_per_cycle : 0.5;
    if (pixel_credit > 1.5)
      pixel_credit = 1.5;
    if (pixel_credit > 1.0 && !line_open(pixel_index))
      pixel_credit = 1.0;

    if (pixel_plan.size() != 0 && !pixel_mask_done())
      pixel_mask_waits++;

    if (pix_valid && pix_ready !== 1'b1)
      ;
    else if (pixel_plan.size() != 0 && pixel_credit >= 1.0 && (pixel_mode != PACE_RANDOM || $urandom_range(0, 99) < pixel_percent)
             && (pixel_index != 0 || (mask_sof_done >= pixel_plan[0].number && !pixel_hold) || pixel_with_mask_offered())
             && line_open(pixel_index)
             && pixel_mask_done()) begin
      pixel_frame = pixel_plan[0];
      pix_valid <= 1'b1;
      pix_sof <= pixel_index == pixel_frame.sof_pixel || pixel_index == pixel_frame.extra_sof;
      pix_data <= pixel_frame.pixels[pixel_index];
    end
    else begin
      pix_valid <= 1'b0;
      pix_sof <= 1'b0;
    end
  end

  // MASK SOURCE
  always @(posedge clk) begin
    // A timed mask word is refused only in the cycle after a transfer.
    if (mask_timing != MASK_FREE && msk_valid && msk_ready !== 1'b1 && !mask_taken)
      mask_refused++;
    mask_taken = msk_valid && msk_ready === 1'b1;

    if (msk_valid && msk_ready === 1'b1) begin
      last_progress = cycle;
      if (mask_index == 0) begin
        mask_sof_epoch[mask_frame.number] = epoch;
        mask_sof_done = mask_frame.number;
      end
      if (mask_index % 3 == 2)
        masks_complete++;
      mask_index++;
      if (mask_index == mask_frame.mask_words.size()) begin
        void'(mask_plan.pop_front());
        mask_index = 0;
      end
      mask_gap = $urandom_range(0, mask_gap_max);
    end

    if (msk_valid && msk_ready !== 1'b1)
      ;
    else if (mask_gap > 0) begin
      msk_valid <= 1'b0;
      msk_sof <= 1'b0;
      mask_gap--;
    end
    else if (mask_plan.size() != 0 && (mask_index != 0 || (pix_sof_done >= mask_plan[0].number - 1 && !mask_hold))
             && (mask_index % 3 != 0 || mask_stripe_open())) begin
      mask_frame = mask_plan[0];
      msk_valid <= 1'b1;
      msk_sof <= mask_index == 0;
      msk_data <= mask_frame.mask_words[mask_index];
    end
    else begin
      msk_valid <= 1'b0;
      msk_sof <= 1'b0;
    end
  end

  // WAKE-UP
  // After idle, and from the end of a core reset, the first pixel and the
  // first mask word must be taken in the first cycle they are offered, and
  // pix_ready must stay high for WAKE_WINDOW cycles after the first pixel. The
  // block counts as idle WAKE_QUIET cycles after its last word went out, with
  // no frame started on either port and no test in progress.
  localparam int PORT_RESET_CYCLES = 3;   // clk edges from rst_n rising to the ready outputs rising
  localparam int WAKE_QUIET = 200;
  localparam int WAKE_WINDOW = 64;

  int reset_edges = 0;
  int quiet_cycles = 0;
  bit pixel_wake = 1'b0;
  bit mask_wake = 1'b0;
  int pixel_window = 0;
  int wake_count = 0;

  always @(posedge clk) begin
    if (monitor_on && rst_n && reset_edges == PORT_RESET_CYCLES) begin
      if (pixel_wake && pix_valid && pix_ready !== 1'b1)
        fail("the first pixel after idle was not taken in the cycle it was offered");
      if (mask_wake && msk_valid && msk_ready !== 1'b1)
        fail("the first mask word after idle was not taken in the cycle it was offered");
      if (pixel_window > 0 && pix_valid && pix_ready !== 1'b1)
        fail("pix_ready fell during a wake-up");
    end

    if (pixel_window > 0)
      pixel_window--;
    if (pix_valid && pix_ready === 1'b1) begin
      if (pixel_wake) begin
        pixel_window = WAKE_WINDOW;
        wake_count++;
      end
      pixel_wake = 1'b0;
    end
    if (msk_valid && msk_ready === 1'b1)
      mask_wake = 1'b0;

    if (!rst_n || core_down || tst_en || pix_valid || msk_valid || out_valid === 1'b1 || expected.size() != 0
        || pixel_index != 0 || mask_index != 0 || mask_sof_done != pix_sof_done)
      quiet_cycles = 0;
    else if (quiet_cycles < WAKE_QUIET)
      quiet_cycles++;

    // The ports leave reset at this edge, so the next cycle is the first one after the reset.
    if (!rst_n)
      reset_edges = 0;
    else if (reset_edges < PORT_RESET_CYCLES) begin
      reset_edges++;
      if (reset_edges == PORT_RESET_CYCLES) begin
        pixel_wake = 1'b1;
        mask_wake = 1'b1;
      end
    end
    if (quiet_cycles == WAKE_QUIET) begin
      pixel_wake = 1'b1;
      mask_wake = 1'b1;
    end
  end

  // FRAMES
  settings_t settings = default_settings();

  // The picture and mask of the frame must be in the model's frame store.
  function automatic venc_frame make_frame(string name);
    return make_frame_unused(name, $urandom());
  endfunction

  // The same with the unused bits of each stripe's third mask word given
  function automatic venc_frame make_frame_unused(string name, int unsigned unused_mask_bits);
    venc_frame frame = new(frame_number, name, settings, unused_mask_bits);
    $display("frame %0d %s: %0d stripes, %0d words, NEAR/scale%s", frame.number, name, settings.frame_stripes, frame.words.size(), frame.tags());
    frames[frame.number] = frame;
    frame_number++;
    return frame;
  endfunction

  function automatic void send_frame(venc_frame frame);
    mask_plan.push_back(frame);
    pixel_plan.push_back(frame);
  endfunction

  task automatic wait_sent();
    wait (pixel_plan.size() == 0 && mask_plan.size() == 0);
  endtask

  task automatic wait_drained();
    wait_sent();
    wait (expected.size() == 0);
    repeat (50)
      @(posedge clk);
  endtask

  task automatic wait_pixels(int count);
    longint target = pixels_accepted + count;
    wait (pixels_accepted >= target);
  endtask

  task automatic wait_pixel_of(int number, int index);
    wait (pix_sof_done == number && pixel_index >= index);
  endtask

  // Line 7 of a one-stripe frame has reached MB 3, or all its pixels are in
  task automatic wait_mbs_running(int number);
    wait (pix_sof_done == number && (pixel_index >= 7 * WIDTH + 64 || pixel_plan.size() == 0));
  endtask

  task automatic wait_mask_start(int number);
    wait (mask_sof_done >= number);
  endtask

  task automatic wait_mask_word(int number, int index);
    wait (mask_sof_done == number && mask_index == index);
  endtask

  // APB MASTER
  typedef enum int {APB_OKAY, APB_SLVERR, APB_ABANDONED} apb_result_t;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data_in, output logic [31:0] data_out, output apb_result_t result);
    int waits = 0;
    @(posedge apb_pclk);
    #(DRIVE_SKEW);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data_in;
    @(posedge apb_pclk);
    #(DRIVE_SKEW);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && apb_presetn && waits < APB_TIMEOUT);
    data_out = apb_prdata;
    if (!apb_presetn)
      result = APB_ABANDONED;
    else if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %03h got no PREADY in %0d cycles", address, APB_TIMEOUT));
      result = APB_ABANDONED;
    end
    else
      result = apb_pslverr === 1'b1 ? APB_SLVERR : APB_OKAY;
    #(DRIVE_SKEW);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_result_t result;
    apb_access(1'b1, address, data, unused, result);
    if (result != APB_OKAY)
      fail($sformatf("write of %08h to %03h ended as %s", data, address, result.name()));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    apb_result_t result;
    apb_access(1'b0, address, '0, data, result);
    if (result != APB_OKAY)
      fail($sformatf("read of %03h ended as %s", address, result.name()));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, value));
  endtask

  task automatic reg_expect_error(bit write, logic [11:0] address, logic [31:0] data_in);
    logic [31:0] data;
    apb_result_t result;
    apb_access(write, address, data_in, data, result);
    if (result != APB_SLVERR)
      fail($sformatf("%s of %03h ended as %s, expected PSLVERR", write ? "write" : "read", address, result.name()));
    else if (!write && data !== 0)
      fail($sformatf("read of %03h with PSLVERR returned %08h", address, data));
  endtask

  task automatic write_settings();
    reg_write(REG_FRAME, settings.frame_stripes);
    reg_write(REG_RATE_BASE, rate_base_word(settings));
    reg_write(REG_RATE_DRAIN, settings.rate_drain);
    reg_write(REG_RATE_TARGET, settings.rate_target);
    reg_write(REG_RATE_STEP, settings.scale_step);
    wait_config();
  endtask

  // The core copy must hold every write within 4 apb_pclk plus 12 clk cycles,
  // and the margin of 12 apb_pclk cycles covers the STATUS reads themselves.
  task automatic wait_config();
    logic [31:0] status;
    realtime start = $realtime;
    do begin
      reg_read(REG_STATUS, status);
      if ($realtime - start > 4 * APB_PERIOD + 12 * period_ns + 12 * APB_PERIOD) begin
        fail("CFG_PENDING still set after the configuration bound");
        break;
      end
    end while (status[STATUS_CFG_PENDING]);
  endtask

  // RESETS
  task automatic core_reset(realtime length);
    core_down_begin();
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    core_down_end();
  endtask

  task automatic apb_reset(realtime length);
    apb_presetn = 1'b0;
    #(length);
    apb_presetn = 1'b1;
  endtask

  task automatic both_resets(realtime length);
    core_down_begin();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(length);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    core_down_end();
  endtask

  // SRAM TEST PORT
  task automatic test_next();
    @(posedge clk);
    #(DRIVE_SKEW);
  endtask

  // Entry ends at the start of cycle 3, the first in which an access can be
  // presented. The caller of test_enter_now is just after a clock edge.
  task automatic test_enter_now();
    core_down_begin();
    tst_en = 1'b1;
    repeat (3)
      test_next();
  endtask

  task automatic test_enter();
    @(posedge clk);
    #(DRIVE_SKEW);
    test_enter_now();
  endtask

  task automatic test_exit();
    tst_men = 1'b0;
    tst_wen = 1'b0;
    tst_ren = 1'b0;
    tst_en = 1'b0;
    repeat (TEST_EXIT_CYCLES)
      test_next();
    core_down_end();
  endtask

  // One access presented in the current cycle, then the next cycle.
  task automatic test_access(int select, int address, bit write, bit read, logic [63:0] data, logic [63:0] bit_mask);
    tst_sel = 4'(select);
    tst_addr = 9'(address);
    tst_men = 1'b1;
    tst_wen = write;
    tst_ren = read;
    tst_din = data;
    tst_bm = bit_mask;
    test_next();
    tst_men = 1'b0;
    tst_wen = 1'b0;
    tst_ren = 1'b0;
  endtask

  // A read presented in cycle m shows on tst_dout from cycle m+4.
  task automatic test_read(int select, int address, logic [63:0] value, string what);
    test_access(select, address, 1'b0, 1'b1, '0, '0);
    repeat (3)
      test_next();
    if (tst_dout !== value)
      fail($sformatf("SRAM test %s: port %0d word %0d reads %016h, expected %016h", what, select, address, tst_dout, value));
  endtask

  // SRAM TEST RESTART
  // The core is held in reset from cycle e+4 of an exit and is out of reset
  // at e+26, so both ready outputs are low until then and high in the next
  // cycle. This catches the sign-off mutant 95 (restart_count[2] inverted),
  // whose restart releases the core 8 cycles early, which no other check sees.
  localparam int RESTART_FIRST_LOW = 4;    // cycles from e
  localparam int RESTART_FIRST_READY = 27;
  localparam int SHORT_TEST_EXIT = 2;      // a shorter pulse runs as if e were 2

  int entry_cycle = -1;                    // cycles since cycle 0 of the entry
  int exit_cycle = -1;                     // cycle e, counted from the entry
  int restarts_timed = 0;

  always @(posedge clk) begin
    if (!rst_n || test_mode) begin
      entry_cycle = -1;
      exit_cycle = -1;
    end
    else if (entry_cycle < 0) begin
      if (tst_en)
        entry_cycle = 0;
    end
    else begin
      entry_cycle++;
      if (exit_cycle < 0 && !tst_en)
        exit_cycle = entry_cycle > SHORT_TEST_EXIT ? entry_cycle : SHORT_TEST_EXIT;
      if (exit_cycle >= 0 && tst_en && entry_cycle > exit_cycle) begin
        entry_cycle = -1;
        exit_cycle = -1;
      end
      else if (exit_cycle >= 0 && entry_cycle >= exit_cycle + RESTART_FIRST_LOW) begin
        if (entry_cycle < exit_cycle + RESTART_FIRST_READY && (pix_ready !== 1'b0 || msk_ready !== 1'b0))
          fail($sformatf("SRAM test restart: pix_ready %b, msk_ready %b in cycle e+%0d, while the core is in reset",
                         pix_ready, msk_ready, entry_cycle - exit_cycle));
        if (entry_cycle == exit_cycle + RESTART_FIRST_READY) begin
          if (pix_ready !== 1'b1 || msk_ready !== 1'b1)
            fail($sformatf("SRAM test restart: pix_ready %b, msk_ready %b in cycle e+%0d, after the core left reset",
                           pix_ready, msk_ready, RESTART_FIRST_READY));
          restarts_timed++;
          entry_cycle = -1;
          exit_cycle = -1;
        end
      end
    end
  end

  // PROGRESS WATCHDOG
  initial begin
    forever begin
      @(posedge clk);
      if (expected.size() == 0 && pixel_plan.size() == 0 && mask_plan.size() == 0)
        last_progress = cycle;
      if (monitor_on && cycle - last_progress > PROGRESS_TIMEOUT) begin
        fail($sformatf("no transfer for %0d cycles with %0d words and %0d frames outstanding", PROGRESS_TIMEOUT, expected.size(), pixel_plan.size()));
        $display("pixel %0d of frame %0d offered (valid %0b ready %0b), mask word %0d of frame %0d (valid %0b ready %0b), out_valid %0b",
                 pixel_index, pixel_plan.size() != 0 ? pixel_plan[0].number : -1, pix_valid, pix_ready,
                 mask_index, mask_plan.size() != 0 ? mask_plan[0].number : -1, msk_valid, msk_ready, out_valid);
        $display("first pixel sent of frame %0d, first mask word of frame %0d, holds %0b %0b", pix_sof_done, mask_sof_done, pixel_hold, mask_hold);
        finish_run();
      end
    end
  end

  initial begin
    do
      #(100us);
    while ($realtime < run_limit);
    fail("run time limit reached");
    finish_run();
  end

  // MODEL CHECKS
  // Hand-computed header words and mask words, and the frame layout rules on a small frame.
  task automatic check_model();
    int unsigned words[$];
    bit eofs[$];
    word_origin_t origins[$];
    entry_origin_t entries[$];
    int stripe_start[$];

    mask_fill(2, 1'b0);
    mask[0][0] = 1'b1;
    mask[0][33] = 1'b1;
    mask[1][79] = 1'b1;
    mask[1][64] = 1'b1;
    frame_stripes = 2;
    if (header_word(1, 2, 40) !== 32'hA5038028)
      fail($sformatf("model header of stripe 1 of 2, NEAR 2, scale 40 is %08h", header_word(1, 2, 40)));
    if (header_word(0, 3, 255) !== 32'hA500C0FF)
      fail($sformatf("model header of stripe 0 of 2, NEAR 3, scale 255 is %08h", header_word(0, 3, 255)));
    if (mask_word(0, 0) !== 32'h00000001 || mask_word(0, 1) !== 32'h00000002 || mask_word(1, 2) !== 32'h00008001)
      fail("model mask words");

    // The highest target keeps every stripe at level 0, so the headers carry
    // the base settings whatever the frame's factor.
    fill_mixed(2, 5);
    settings = default_settings();
    settings.frame_stripes = 2;
    settings.rate_target = 20'hFFFFF;
    apply_settings(settings);
    encode_frame(words, eofs, origins, entries);
    foreach (words[i]) begin
      if (origins[i].mb == -1 && (i == 0 || origins[i - 1].mb != -1))
        stripe_start.push_back(i);
      if (eofs[i] != (i == words.size() - 1))
        fail($sformatf("model eof on word %0d of %0d", i, words.size()));
      if (i > 0 && origins[i].stripe == origins[i - 1].stripe && origins[i].mb < origins[i - 1].mb)
        fail($sformatf("model word %0d leaves MB order", i));
      if (origins[i].mb == 80 && words[i] != 0)
        fail($sformatf("model padding word %0d is %08h", i, words[i]));
    end
    if (stripe_start.size() != 2 || words.size() % 2 != 0)
      fail($sformatf("model frame of %0d words with %0d stripes", words.size(), stripe_start.size()));
    foreach (stripe_start[k]) begin
      int start = stripe_start[k];
      if (start % 2 != 0)
        fail($sformatf("model stripe %0d starts on odd word %0d", k, start));
      if (words[start] !== header_word(k, 0, 32) || words[start][16] != (k == 1))
        fail($sformatf("model stripe %0d header %08h", k, words[start]));
      for (int index = 0; index < 3; index++)
        if (words[start + 1 + index] !== mask_word(k, index))
          fail($sformatf("model stripe %0d mask word %0d", k, index));
    end
    $display("model: frame of 2 stripes in %0d words, stripe 1 at word %0d", words.size(), stripe_start[1]);
  endtask

  // TEST PICTURES
  function automatic void picture_mixed(int stripes, int percent);
    fill_mixed(stripes, $urandom());
    mask_random(stripes, percent, $urandom());
  endfunction

  function automatic void picture_tissue(int stripes);
    fill_picture(PICTURE_TISSUE, stripes, $urandom());
    mask_center(stripes, $urandom());
  endfunction

  // MEASUREMENTS
  function automatic real samples_per_cycle();
    return 2.0 * pixels_accepted / (last_pixel_cycle - first_pixel_cycle + 1);
  endfunction

  function automatic string hold_summary();
    int count = 0;
    int shortest = 0;
    int longest = 0;
    foreach (hold_lengths[length]) begin
      count += hold_lengths[length];
      longest = length;
      if (shortest == 0)
        shortest = length;
    end
    if (count == 0)
      return " none";
    return $sformatf(" %0d, of %0d lengths from %0d to %0d cycles", count, hold_lengths.size(), shortest, longest);
  endfunction

  // Input stalls count only between the first and the last pixel of the frames sent.
  task automatic watch_stalls();
    wait (pixels_accepted > 0);
    count_stalls = 1'b1;
    wait_sent();
    count_stalls = 1'b0;
  endtask

  // STARTUP
  // Both resets are held from power-up for their shortest joint length. With
  // random_inputs the test and APB inputs toggle meanwhile, and no port may
  // answer while its logic is in reset.
  task automatic start_up(bit random_inputs);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    if (random_inputs) begin
      repeat (2)
        @(posedge clk);
      @(posedge apb_pclk);
      while ($realtime < CORE_RESET_LENGTH - period_ns) begin
        @(posedge clk);
        if ({pix_ready, msk_ready, out_valid, apb_pready, apb_pslverr} !== '0 || apb_prdata !== '0)
          fail("a port answers during reset");
        #(DRIVE_SKEW);
        {tst_sel, tst_addr, tst_men, tst_wen, tst_ren} = $urandom();
        tst_din = {$urandom(), $urandom()};
        tst_bm = {$urandom(), $urandom()};
        tst_en = $urandom_range(0, 1);
        {apb_psel, apb_penable, apb_pwrite, apb_paddr} = $urandom();
        apb_pwdata = $urandom();
      end
      {tst_en, tst_sel, tst_addr, tst_men, tst_wen, tst_ren, tst_din, tst_bm} = '0;
      {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    end
    #(CORE_RESET_LENGTH - $realtime);
    monitor_on = 1'b1;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    reg_check(REG_ID, ID_VALUE);
  endtask

  // WORKLOAD
  task automatic run_workload();
    settings = default_settings();
    settings.frame_stripes = 3;
    write_settings();
    picture_mixed(3, 50);
    send_frame(make_frame("mixed"));
    wait_drained();
    $display("FIGURE samples_per_cycle %0.5f", samples_per_cycle());
    $display("FIGURE first_sample_ns %0.1f", first_pixel_time);
    $display("FIGURE last_sample_ns %0.1f", last_pixel_time);
  endtask

  // EVERY MB ON THE TRANSFORM PATH
  // The rate is measured over stripes 2 to 8, from the first pixel of stripe
  // 2 to the first of stripe 9. Seven stripes are 80 periods of seven MBs.
  task automatic run_transform();
    real window_rate;
    real expected_rate;
    settings = default_settings();
    settings.frame_stripes = 10;
    write_settings();
    fill_mixed(10, $urandom());
    mask_fill(10, 1'b0);
    window_first_pixel = 2 * 10240 + 1;
    window_last_pixel = 9 * 10240 + 1;
    send_frame(make_frame("all transform"));
    wait_drained();
    window_rate = 2.0 * (window_last_pixel - window_first_pixel) / (window_last_cycle - window_first_cycle);
    expected_rate = lanes < 8 ? 0.875 : 1.0;
    $display("FIGURE samples_per_cycle %0.5f", samples_per_cycle());
    $display("frame: %0d samples in %0d cycles", 2 * pixels_accepted, last_pixel_cycle - first_pixel_cycle + 1);
    foreach (stripe_start_cycle[k])
      $display("stripe %0d: first pixel %0d cycles after the frame's", k, stripe_start_cycle[k] - first_pixel_cycle);
    $display("stripes 2 to 8: %0d samples in %0d cycles, %0.5f samples per cycle", 2 * (window_last_pixel - window_first_pixel),
             window_last_cycle - window_first_cycle, window_rate);
    if (window_first_cycle < 0 || window_last_cycle < 0 || window_rate != expected_rate)
      fail($sformatf("stripes 2 to 8 at %0.5f samples per cycle, expected %0.3f at %0d lanes", window_rate, expected_rate, lanes));
  endtask

  // 720p30 INPUT
  task automatic run_paced();
    settings = default_settings();
    settings.frame_stripes = 2;
    write_settings();
    picture_tissue(2);
    pixel_mode = PACE_RATE;
    pixels_per_cycle = 1280.0 * 720.0 * 30.0 * period_ns * 1.0e-9;
    send_frame(make_frame("tissue"));
    wait_drained();
    $display("samples per cycle %0.4f, %0.4f pixels per cycle offered", samples_per_cycle(), pixels_per_cycle);
    $display("FIGURE first_sample_ns %0.1f", first_pixel_time);
    $display("FIGURE last_sample_ns %0.1f", last_pixel_time);
  endtask

  // IDLE
  task automatic run_idle();
    logic [115:0] outputs;
    settings = default_settings();
    settings.frame_stripes = 1;
    write_settings();
    picture_tissue(1);
    send_frame(make_frame("tissue"));
    wait_drained();
    repeat (100)
      @(posedge clk);
    outputs = {out_valid, out_eof, out_data, pix_ready, msk_ready, tst_dout, scan_out};
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (IDLE_CYCLES) begin
      @(posedge clk);
      if ({out_valid, out_eof, out_data, pix_ready, msk_ready, tst_dout, scan_out} !== outputs) begin
        fail($sformatf("an output changed while idle: %0h to %0h", outputs, {out_valid, out_eof, out_data, pix_ready, msk_ready, tst_dout, scan_out}));
        outputs = {out_valid, out_eof, out_data, pix_ready, msk_ready, tst_dout, scan_out};
      end
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // 720p50 AND 720p30 INPUT, 250 Mb/s LINK
  // A video line starts every 1/(750 x frame rate) s and arrives at full rate.
  localparam real LINE_NS_720P50 = 1.0e9 / (50.0 * 750.0);
  localparam real LINE_NS_720P30 = 1.0e9 / (30.0 * 750.0);
  localparam real LINK_BITS_PER_SECOND = 250.0e6;

  function automatic void link_pace(real share);
    ready_mode = READY_LINK;
    link_credit = 0.0;
    link_words_per_cycle = share * LINK_BITS_PER_SECOND / 32.0 * period_ns * 1.0e-9;
  endfunction

  // Each case starts after a core reset, so that STALL_COUNT and the
  // testbench's own count of refused cycles start together from 0.
  task automatic link_restart();
    wait_drained();
    pixel_mode = PACE_FULL;
    line_spread = 1'b0;
    ready_mode = READY_ALWAYS;
    core_reset(CORE_RESET_LENGTH);
    #(3 * period_ns + APB_PERIOD);
  endtask

  // Within the operating limit no pixel may be refused. Beyond it the input
  // must stall, and STALL_COUNT must equal the refused cycles seen here.
  task automatic link_run(string name, venc_frame frame, real line_ns, real share, bit beyond_limit);
    logic [31:0] stall_count;
    int failures = failure_count;
    run_limit = $realtime + (8 * frame.settings.frame_stripes + 100) * line_ns * 1ns + 2.0s * 32 * frame.words.size() / (share * LINK_BITS_PER_SECOND);
    link_pace(share);
    video_start(line_ns);
    send_frame(frame);
    wait_drained();
    reg_read(REG_STALL_COUNT, stall_count);
    if (!beyond_limit && refused_cycles != 0)
      fail($sformatf("link case %s: pix_ready fell with pix_valid high in %0d cycles", name, refused_cycles));
    if (!beyond_limit && stall_count != 0)
      fail($sformatf("link case %s: STALL_COUNT is %0d, expected 0", name, stall_count));
    if (beyond_limit && refused_cycles == 0)
      fail($sformatf("link case %s: the input never stalled beyond the operating limit", name));
    if (beyond_limit && stall_count != refused_cycles)
      fail($sformatf("link case %s: STALL_COUNT is %0d, the testbench counted %0d refused cycles", name, stall_count, refused_cycles));
    case_results.push_back($sformatf("link case %s: %s, %0d refused cycles, STALL_COUNT %0d, NEAR/scale%s",
                                     name, failure_count == failures ? "PASS" : "FAIL", refused_cycles, stall_count, frame.tags()));
  endtask

  // Flat masked stripes, then detailed tissue from stripe 2 on
  task automatic link_turn(string name, real line_ns);
    settings = default_settings();
    settings.frame_stripes = 4;
    write_settings();
    fill_region(PICTURE_FLAT, 0, 16, 0, WIDTH, $urandom());
    fill_region(PICTURE_DETAILED, 16, 16, 0, WIDTH, $urandom());
    mask_fill(4, 1'b1);
    link_run(name, make_frame("flat, then detailed"), line_ns, 1.0, 1'b0);
  endtask

  // MBs 0 to 39 masked and detailed, the rest plain tissue
  task automatic link_half(string name, real line_ns);
    settings = default_settings();
    settings.frame_stripes = 2;
    write_settings();
    fill_picture(PICTURE_TISSUE, 2, $urandom());
    fill_region(PICTURE_DETAILED, 0, 16, 0, WIDTH / 2, $urandom());
    mask_leading(2, 40);
    link_run(name, make_frame("half masked, detailed"), line_ns, 1.0, 1'b0);
  endtask

  task automatic run_link();
    logic [31:0] stall_count;

    // Plain tissue at the mean pixel rate of 720p50
    if (case_selected("tissue")) begin
      settings = default_settings();
      settings.frame_stripes = 3;
      write_settings();
      picture_tissue(3);
      pixel_mode = PACE_RATE;
      pixels_per_cycle = 1280.0 * 720.0 * 50.0 * period_ns * 1.0e-9;
      link_pace(1.0);
      send_frame(make_frame("tissue"));
      watch_stalls();
      wait_drained();
      $display("input stalls: %0d cycles, holds%s", pixel_stall_cycles, hold_summary());
      if (pixel_stall_cycles != 0)
        fail($sformatf("the input stalled for %0d cycles at 720p50 with a 250 Mb/s link", pixel_stall_cycles));
      reg_read(REG_STALL_COUNT, stall_count);
      if (stall_count != 0)
        fail($sformatf("STALL_COUNT is %0d after a frame at 720p50 with a 250 Mb/s link", stall_count));
    end

    if (case_selected("turn50")) begin
      link_restart();
      link_turn("turn50", LINE_NS_720P50);
    end
    if (case_selected("half50")) begin
      link_restart();
      link_half("half50", LINE_NS_720P50);
    end
    if (case_selected("turn30")) begin
      link_restart();
      link_turn("turn30", LINE_NS_720P30);
    end
    if (case_selected("half30")) begin
      link_restart();
      link_half("half30", LINE_NS_720P30);
    end

    // A link 1% slow, with 70% of the MBs masked and detailed, which exceeds
    // the link at NEAR 0 and fits at NEAR 1. The frame has 20 stripes unless
    // +slow_stripes says otherwise (90 is a whole frame, about a minute in the
    // simulator). A drain misjudged by 1% loses the rate buffer's margin within
    // 16 stripes, the content repeats every 4 stripes, and a short frame has no
    // blank lines, so its stripes drain less than those of a whole frame.
    if (case_selected("slow")) begin
      int stripes = 20;
      void'($value$plusargs("slow_stripes=%d", stripes));
      link_restart();
      settings = default_settings();
      settings.frame_stripes = stripes;
      write_settings();
      fill_picture(PICTURE_TISSUE, stripes, $urandom());
      for (int stripe = 0; stripe < stripes; stripe++)
        fill_region(PICTURE_DETAILED, 8 * stripe, 8, 16 * (12 + stripe % 4), 16 * 56, $urandom());
      for (int stripe = 0; stripe < stripes; stripe++)
        for (int mb = 0; mb < 80; mb++)
          mask[stripe][mb] = mb >= 12 + stripe % 4 && mb < 68 + stripe % 4;
      link_run("slow", make_frame($sformatf("%0d stripes, 70%% detailed", stripes)), LINE_NS_720P50, 0.99, 1'b0);
    end

    // Smooth waves under strong grain, with about 32 MBs masked in each
    // stripe, need at most 2.25 bits per sample at level 4, within the
    // operating limit. Its frame has 10 stripes with a grain amplitude of 49
    // unless +grain_stripes says otherwise, and +grain_lowest draws each
    // stripe's amplitude from that value to 49.
    if (case_selected("grain")) begin
      int stripes = 10;
      int lowest = 49;
      void'($value$plusargs("grain_stripes=%d", stripes));
      void'($value$plusargs("grain_lowest=%d", lowest));
      link_restart();
      settings = default_settings();
      settings.frame_stripes = stripes;
      write_settings();
      for (int stripe = 0; stripe < stripes; stripe++)
        fill_grain(stripe, $urandom_range(lowest, 49), 2.0 * PI * $urandom_range(0, 999) / 1000.0, $urandom());
      mask_band(stripes, $urandom());
      link_run("grain", make_frame($sformatf("%0d stripes of grain", stripes)), LINE_NS_720P50, 1.0, 1'b0);
    end

    // Every MB masked, with weak grain on lines 0 to 6 and strong grain on line
    // 7, whose cost the activity measure does not see. Each line's
    // pixels come evenly over the 720p50 line, and each stripe's mask before
    // its first pixel. The frame has 24 stripes unless +line7_stripes says
    // otherwise. The case runs only with +case=line7, since the bench's runs
    // already take the 40 s that the sign-off bench allows them.
    if (case_name == "line7") begin
      int stripes = 24;
      venc_frame frame;
      void'($value$plusargs("line7_stripes=%d", stripes));
      link_restart();
      settings = default_settings();
      settings.frame_stripes = stripes;
      write_settings();
      for (int stripe = 0; stripe < stripes; stripe++)
        fill_grain_line7(stripe, 24, 2.0 * PI * $urandom_range(0, 999) / 1000.0, $urandom());
      mask_fill(stripes, 1'b1);
      frame = make_frame_unused($sformatf("%0d stripes of grain on line 7", stripes), 0);
      line_spread = 1'b1;
      mask_timing_start(MASK_EARLY);
      link_run("line7", frame, LINE_NS_720P50, 1.0, 1'b0);
      mask_timing = MASK_FREE;
      case_results.push_back($sformatf("link case line7 decisions, RBUF level:rule level:q by stripe:%s", frame.decisions()));
    end

    // Every MB masked, with flat stripes of their own luma and chroma, which
    // keep q at 16, and the line-7 grain from stripe 16 of 24 on, so that its
    // unseen cost starts within the frame with no raised q to cover it. Timing
    // as in the line7 case. +onset_stripe and +onset_amplitude move the first
    // grain stripe and set the grain on line 7, and +onset_stripes sets the
    // frame's length. The case runs only with +case=onset.
    if (case_name == "onset") begin
      int stripes = 24;
      int onset = 16;
      int amplitude = 48;
      int writes_before;
      int reads_before;
      venc_frame frame;
      void'($value$plusargs("onset_stripes=%d", stripes));
      void'($value$plusargs("onset_stripe=%d", onset));
      void'($value$plusargs("onset_amplitude=%d", amplitude));
      link_restart();
      settings = default_settings();
      settings.frame_stripes = stripes;
      write_settings();
      for (int stripe = 0; stripe < stripes; stripe++)
        if (stripe < onset)
          fill_flat_stripe(stripe, $urandom_range(0, 255), $urandom_range(0, 255));
        else
          fill_grain_line7(stripe, amplitude, 2.0 * PI * $urandom_range(0, 999) / 1000.0, $urandom());
      mask_fill(stripes, 1'b1);
      frame = make_frame_unused($sformatf("%0d flat stripes, then grain of %0d on line 7", onset, amplitude), 0);
      line_spread = 1'b1;
      mask_timing_start(MASK_EARLY);
      writes_before = decision_writes;
      reads_before = decision_reads;
      link_run("onset", frame, LINE_NS_720P50, 1.0, 1'b0);
      mask_timing = MASK_FREE;
      decision_moves("link case onset", writes_before, reads_before, 1'b0);
      case_results.push_back($sformatf("link case onset decisions, RBUF level:rule level:q by stripe:%s", frame.decisions()));
    end

    // Masked noise exceeds the link even at NEAR 3.
    if (case_selected("limit")) begin
      link_restart();
      settings = default_settings();
      settings.frame_stripes = 2;
      write_settings();
      fill_picture(PICTURE_NOISE, 2, $urandom());
      mask_fill(2, 1'b1);
      link_run("limit", make_frame("masked noise"), LINE_NS_720P50, 1.0, 1'b1);
    end
  endtask

  // OUTPUT STALLS
  // A noisy stripe fills the rate buffer against a stalling output, so the
  // hold follows the stalls, and a mixed stripe runs on under the hold.
  task automatic run_stalls();
    settings = default_settings();
    settings.frame_stripes = 3;
    write_settings();
    picture_mixed(3, 50);
    fill_region(PICTURE_NOISE, 0, 8, 0, WIDTH, $urandom());
    ready_mode = READY_STALLS;
    send_frame(make_frame("noise and mixed"));
    watch_stalls();
    wait_drained();
    $display("input holds%s", hold_summary());
    if (hold_lengths.size() < 20)
      fail($sformatf("the input held with only %0d different lengths", hold_lengths.size()));
    for (int length = 1; length <= 40; length++)
      if (!out_hold_lengths.exists(length))
        fail($sformatf("out_ready never held a waiting word for exactly %0d cycles", length));
    $display("output holds of %0d lengths, every length from 1 to 40 at least %0d times", out_hold_lengths.size(), min_out_holds(40));
    reg_check(REG_STALL_COUNT, 32'(refused_cycles));
    $display("STALL_COUNT %0d", refused_cycles);
  endtask

  function automatic int min_out_holds(int longest);
    int fewest = 0;
    for (int length = 1; length <= longest; length++)
      if (!out_hold_lengths.exists(length))
        return 0;
      else if (fewest == 0 || out_hold_lengths[length] < fewest)
        fewest = out_hold_lengths[length];
    return fewest;
  endfunction

  // MASK PATTERNS
  task automatic run_masks();
    settings = default_settings();
    settings.frame_stripes = 1;
    write_settings();
    fill_mixed(1, $urandom());
    mask_fill(1, 1'b1);
    send_frame(make_frame("all masked"));
    fill_mixed(1, $urandom());
    mask_fill(1, 1'b0);
    send_frame(make_frame("none masked"));
    wait_drained();

    settings.frame_stripes = 3;
    write_settings();
    fill_picture(PICTURE_GRADIENT, 3, $urandom());
    mask_alternating(3, 1);
    send_frame(make_frame("alternating"));
    fill_picture(PICTURE_EDGES, 3, $urandom());
    mask_frame_edges(3);
    send_frame(make_frame("frame edges"));
    fill_picture(PICTURE_UP_RIGHT, 3, $urandom());
    mask_adjacent(3);
    send_frame(make_frame("adjacent masked MBs"));
    wait_drained();

    if (case_selected("early"))
      masks_timed(MASK_EARLY, "early");
    if (case_selected("late"))
      masks_timed(MASK_LATE, "late");
  endtask

  // Two frames at full rate with every stripe's mask offered at one end of its
  // window. No pixel may be refused, and no mask word beyond the port's rate.
  task automatic masks_timed(mask_timing_t timing, string name);
    int failures = failure_count;
    longint refused_before = refused_cycles;
    settings = default_settings();
    settings.frame_stripes = 2;
    write_settings();
    mask_timing_start(timing);
    for (int number = 0; number < 2; number++) begin
      picture_mixed(2, 50);
      send_frame(make_frame($sformatf("masks %s", name)));
    end
    wait_drained();
    mask_timing = MASK_FREE;
    if (refused_cycles != refused_before)
      fail($sformatf("masks %s: pix_ready fell with pix_valid high in %0d cycles", name, refused_cycles - refused_before));
    if (mask_refused != 0)
      fail($sformatf("masks %s: a mask word refused in %0d cycles other than the one after a transfer", name, mask_refused));
    reg_check(REG_STALL_COUNT, 32'(refused_cycles));
    case_results.push_back($sformatf("masks case %s: %s, %0d refused pixel cycles, %0d refused mask cycles, the pixels waited %0d cycles for a mask",
                                     name, failure_count == failures ? "PASS" : "FAIL", refused_cycles - refused_before, mask_refused, pixel_mask_waits));
  endtask

  // STRIPE ENDS AND STRIPE SETTINGS
  task automatic run_stripe_ends();
    venc_frame frame;
    int unsigned bases[4] = '{32'h3_1401, 32'h3_FF03, 32'h3_0000, 32'h3_4002};
    int writes_before;
    int reads_before;

    // Flat lines 0 to 6 and strong grain on line 7, at the finest scale,
    // keep the packer writing while each stripe is decided, so that RBUF
    // takes a write or gives a read in some decision cycles. Transform and
    // masked stripes take turns. The small estimate of a transform stripe
    // lets a rise of one word raise q far, and the level of the masked stripe
    // after the next one depends on q. Fixed seeds give the same picture in
    // every simulator, and the frame comes first after the start-up, so its
    // decision cycles do not depend on the simulator's random numbers.
    settings = default_settings();
    settings.frame_stripes = 6;
    settings.scale_base = 1;
    settings.force_scale = 1'b1;
    write_settings();
    for (int stripe = 0; stripe < 6; stripe++) begin
      fill_grain_line7(stripe, 64, 0.7 * stripe, 32'd1000 + stripe);
      for (int mb = 0; mb < 80; mb++)
        mask[stripe][mb] = stripe % 2;
    end
    writes_before = decision_writes;
    reads_before = decision_reads;
    send_frame(make_frame("grain on line 7, transform and masked in turn"));
    wait_drained();
    decision_moves("stripe_ends decision cycles", writes_before, reads_before, 1'b1);

    // Forced NEAR and scale, written during each stripe's input for that stripe.
    settings = default_settings();
    settings.frame_stripes = 4;
    settings.near_base = bases[0] & 3;
    settings.scale_base = (bases[0] >> 8) & 255;
    settings.force_near = 1'b1;
    settings.force_scale = 1'b1;
    write_settings();
    fill_mixed(4, $urandom());
    mask_stripe_ends(4, $urandom());
    for (int stripe = 1; stripe < 4; stripe++)
      rate_base_at_stripe[stripe] = bases[stripe];
    frame = make_frame("forced settings");
    rate_base_at_stripe.delete();
    send_frame(frame);
    for (int stripe = 1; stripe < 4; stripe++) begin
      wait_pixel_of(frame.number, (8 * stripe + SETTING_LINE) * WIDTH);
      reg_write(REG_RATE_BASE, bases[stripe]);
    end
    wait_drained();

    // Heavy and light stripes in turn move the controller's level at every stripe.
    settings = default_settings();
    settings.frame_stripes = 4;
    settings.scale_base = 24;
    settings.rate_drain = 50000;
    settings.scale_step = 40;
    write_settings();
    fill_region(PICTURE_NOISE, 0, 8, 0, WIDTH, $urandom());
    fill_region(PICTURE_FLAT, 8, 8, 0, WIDTH, $urandom());
    fill_region(PICTURE_NOISE, 16, 8, 0, WIDTH, $urandom());
    fill_region(PICTURE_GRADIENT, 24, 8, 0, WIDTH, $urandom());
    mask_stripe_ends(4, $urandom());
    for (int stripe = 0; stripe < 4; stripe++) begin
      mask[stripe][79] = stripe % 2 == 1;
      mask[stripe][0] = stripe % 2 == 1;
    end
    frame = make_frame("controlled settings");
    for (int stripe = 1; stripe < 4; stripe++)
      if (frame.stripe_near[stripe] == frame.stripe_near[stripe - 1] || frame.stripe_scale[stripe] == frame.stripe_scale[stripe - 1])
        fail("the controlled frame does not change its settings at every stripe");
    send_frame(frame);
    wait_drained();
  endtask

  // TAIL-HEAVY BLOCKS
  task automatic run_tail();
    settings = default_settings();
    settings.frame_stripes = 3;
    settings.scale_base = 8;
    settings.rate_target = 20'hFFFFF;
    write_settings();
    if (!fill_tail(3, 8, $urandom()))
      fail("no tail-heavy block pattern found");
    for (int stripe = 0; stripe < 3; stripe++)
      for (int mb = 0; mb < 80; mb++)
        mask[stripe][mb] = (80 * stripe + mb) % 13 == 0;
    send_frame(make_frame("tail-heavy"));
    watch_stalls();
    wait_drained();
    $display("samples per cycle %0.5f, input holds%s", samples_per_cycle(), hold_summary());
    if (lanes >= 8 && pixel_stall_cycles > 2 * (settings.frame_stripes - 1))
      fail($sformatf("the input stalled for %0d cycles with the output always ready", pixel_stall_cycles));

    // Below 8 lanes the schedule itself holds the input, so only its rate is bounded.
    if (lanes < 8 && samples_per_cycle() < 0.875)
      fail($sformatf("the input took %0.5f samples per cycle with the output always ready", samples_per_cycle()));

    // Every run and size of the AC tables, sizes 2 to 10 at the finest scale and size 1 at the coarsest
    settings.frame_stripes = 1;
    settings.scale_base = 1;
    write_settings();
    $display("run and size sweep: %0d of 288 placed", fill_run_size(0, 1, 2, 10));
    mask_fill(1, 1'b0);
    send_frame(make_frame("sizes 2 to 10"));
    wait_drained();
    settings.scale_base = 255;
    write_settings();
    $display("run and size sweep: %0d of 32 placed", fill_run_size(0, 255, 1, 1));
    mask_fill(1, 1'b0);
    send_frame(make_frame("size 1"));
    wait_drained();
  endtask

  // SHORT FRAMES IN A ROW
  // FRAME is written between a frame's first pixel and the next frame's first
  // mask word, so the next frame's mask waits for the write.
  task automatic send_resized(int previous, int stripes, int percent);
    wait (mask_sof_done >= previous);
    mask_hold = 1'b1;
    settings.frame_stripes = stripes;
    picture_mixed(stripes, percent);
    send_frame(make_frame($sformatf("%0d stripes", stripes)));
    wait (pix_sof_done >= previous);
    reg_write(REG_FRAME, stripes);
    wait_config();
    mask_hold = 1'b0;
  endtask

  task automatic run_frames();
    venc_frame frame;
    settings = default_settings();
    settings.frame_stripes = 1;
    write_settings();
    picture_mixed(1, 0);
    send_frame(make_frame("1 stripe"));
    picture_mixed(1, 40);
    frame = make_frame("1 stripe");
    send_frame(frame);
    send_resized(frame.number, 2, 70);
    send_resized(frame.number + 1, 1, 100);
    wait_drained();
  endtask

  // SRAM TEST
  // Patterns on every macro port, with partial bit masks, write-through and
  // writes on one CTX port read back on the other.
  // The two CTX ports write alternate words, since they share one array.
  function automatic int test_address(int select, int index);
    int addresses[4] = '{0, 2, 170, 254};
    if (select < 7)
      return addresses[index] + 256 * (index % 2) + index % 2;
    return addresses[index] + (select == 8);
  endfunction

  task automatic test_all_ports(string when);
    logic [63:0] stored[9][4];
    logic [63:0] data;
    logic [63:0] bit_mask;

    for (int select = 0; select < 9; select++)
      for (int i = 0; i < 4; i++) begin
        data = {$urandom(), $urandom()};
        if (select >= 7)
          data[63:32] = 0;
        stored[select][i] = data;
        test_access(select, test_address(select, i), 1'b1, 1'b0, data, '1);
      end
    for (int select = 0; select < 9; select++)
      for (int i = 0; i < 4; i++) begin
        int other = select == 7 ? 8 : select == 8 ? 7 : select;
        test_read(other, test_address(select, i), stored[select][i], when);
      end
    for (int select = 0; select < 9; select++) begin
      int address = select < 7 ? 300 : 77;
      data = {$urandom(), $urandom()};
      bit_mask = {$urandom(), $urandom()};
      if (select >= 7) begin
        data[63:32] = 0;
        bit_mask[63:32] = 0;
      end
      test_access(select, address, 1'b1, 1'b0, '0, '1);
      test_access(select, address, 1'b1, 1'b1, data, bit_mask);
      repeat (3)
        test_next();
      if (tst_dout !== (data & bit_mask))
        fail($sformatf("SRAM test %s: write-through on port %0d reads %016h, expected %016h", when, select, tst_dout, data & bit_mask));
      test_read(select, address, data & bit_mask, when);
    end
    test_access(9, 5, 1'b1, 1'b0, '1, '1);
    test_read(9, 5, '0, when);
    test_read(15, 5, '0, when);
  endtask

  // READS IN CONSECUTIVE CYCLES
  // Cycles from the entry as in the interface description. Addresses 10 to 13
  // of one CTX port are written in cycles 3 to 6 and LS0 in cycle 7, address
  // 10 is read in cycle 10, and cycle 11 holds the second access. The CTX
  // ports have no capture register, and a second read of the same port must
  // still leave the first one's word on tst_dout in cycle 14.
  typedef enum int {SECOND_SAME_PORT, SECOND_OTHER_PORT, SECOND_WRITE, SECOND_LINE_STORE} second_access_t;

  localparam int CONSECUTIVE_FIRST = 10;
  localparam int CONSECUTIVE_LAST_CHECK = 19;

  task automatic consecutive_reads(int select, second_access_t second);
    logic [63:0] words[4];
    logic [63:0] line_word = {$urandom(), $urandom()};
    logic [63:0] first_word;
    logic [63:0] second_word;
    logic [63:0] expected_word;
    int other = select == 7 ? 8 : 7;
    string what;

    foreach (words[i])
      words[i] = {32'd0, 2'(i), 30'($urandom())};

    test_enter();
    for (int i = 0; i < 4; i++)
      test_access(select, CONSECUTIVE_FIRST + i, 1'b1, 1'b0, words[i], '1);
    test_access(0, CONSECUTIVE_FIRST, 1'b1, 1'b0, line_word, '1);
    repeat (2)
      test_next();

    first_word = words[0];
    test_access(select, CONSECUTIVE_FIRST, 1'b0, 1'b1, '0, '0);
    case (second)
      SECOND_SAME_PORT: begin
        test_access(select, CONSECUTIVE_FIRST + 1, 1'b0, 1'b1, '0, '0);
        second_word = words[1];
        what = "a read of the same port";
      end
      SECOND_OTHER_PORT: begin
        test_access(other, CONSECUTIVE_FIRST + 1, 1'b0, 1'b1, '0, '0);
        second_word = words[1];
        what = "a read of the other CTX port";
      end
      SECOND_WRITE: begin
        test_access(select, CONSECUTIVE_FIRST + 3, 1'b1, 1'b0, {32'd0, ~words[3][31:0]}, '1);
        second_word = first_word;
        what = "a write";
      end
      default: begin
        test_access(0, CONSECUTIVE_FIRST, 1'b0, 1'b1, '0, '0);
        second_word = line_word;
        what = "a read of LS0";
      end
    endcase

    // Read-back from cycle 14
    repeat (2)
      test_next();
    for (int cycle_of_test = CONSECUTIVE_FIRST + 4; cycle_of_test <= CONSECUTIVE_LAST_CHECK; cycle_of_test++) begin
      expected_word = cycle_of_test == CONSECUTIVE_FIRST + 4 ? first_word : second_word;
      if (tst_dout !== expected_word)
        fail($sformatf("SRAM test read of port %0d followed by %s: tst_dout in cycle %0d is %016h, expected %016h",
                       select, what, cycle_of_test, tst_dout, expected_word));
      test_next();
    end
    test_exit();
  endtask

  task automatic run_sramtest();
    logic [63:0] data;
    int restarts = 6;
    settings = default_settings();
    settings.frame_stripes = 1;
    write_settings();

    // From idle, with tst_en first sampled at the first edge after the core's
    // reset and at the edge after that
    for (int delay = 0; delay < 2; delay++) begin
      @(posedge clk);
      #(DRIVE_SKEW);
      core_reset(CORE_RESET_LENGTH);
      wait (reset_edges == PORT_RESET_CYCLES - 1 + delay);
      #(DRIVE_SKEW);
      test_enter_now();
      test_all_ports($sformatf("entered %0d cycles after a reset", delay + 1));
      test_exit();
    end

    // At idle, with the SRAM clocks gated after a frame
    picture_mixed(1, 50);
    send_frame(make_frame("before the test"));
    wait_drained();
    test_enter();
    test_all_ports("at idle");
    test_exit();
    picture_mixed(1, 50);
    send_frame(make_frame("after the test at idle"));
    wait_drained();

    // Reads in consecutive cycles on each CTX port, each after an entry of its own
    for (int select = 7; select <= 8; select++)
      for (int second = SECOND_SAME_PORT; second <= SECOND_LINE_STORE; second++) begin
        consecutive_reads(select, second_access_t'(second));
        restarts++;
      end

    // Mid-traffic, with the output stalling at random
    ready_mode = READY_RANDOM;
    picture_mixed(1, 50);
    send_frame(make_frame("cut by the test"));
    picture_mixed(1, 50);
    send_frame(make_frame("after the test mid-traffic"));
    wait_pixels($urandom_range(2000, 9000));
    test_enter();
    for (int select = 0; select < 9; select++) begin
      data = {select < 7 ? $urandom() : 0, $urandom()};
      test_access(select, 3 * select, 1'b1, 1'b0, data, '1);
      test_read(select, 3 * select, data, "mid-traffic");
    end
    test_exit();
    wait_drained();

    // A core reset during the test ends it, and the test starts again while tst_en stays high.
    test_enter();
    test_access(2, 17, 1'b1, 1'b0, 64'h0123_4567_89AB_CDEF, '1);
    test_next();
    core_reset(CORE_RESET_LENGTH);
    core_down_begin();
    repeat (3)
      @(posedge clk);
    #(DRIVE_SKEW);
    repeat (3)
      test_next();
    test_read(2, 17, 64'h0123_4567_89AB_CDEF, "after a core reset");
    test_exit();

    // A one-cycle pulse runs as a two-cycle one.
    @(posedge clk);
    #(DRIVE_SKEW);
    core_down_begin();
    tst_en = 1'b1;
    test_next();
    tst_en = 1'b0;
    repeat (TEST_EXIT_CYCLES + 2)
      test_next();
    core_down_end();
    picture_mixed(1, 50);
    send_frame(make_frame("after a one-cycle test"));
    wait_drained();

    if (restarts_timed != restarts)
      fail($sformatf("%0d SRAM test restarts timed, expected %0d", restarts_timed, restarts));
  endtask

  // ONE REFUSED PIXEL AFTER A RESET
  // The first pixel and mask word of a frame are offered while the ready
  // outputs are still low after a core reset. The synchronized reset ends at
  // the second clk edge after rst_n rises, and an SRAM test exit releases the
  // core at cycle e+26, so the pixel is refused in exactly one cycle outside
  // reset, which STALL_COUNT must count once. Offered from the first edge, it
  // is also refused in one cycle inside the reset, which is not counted.
  typedef enum int {REFUSED_FROM_SECOND_EDGE, REFUSED_FROM_FIRST_EDGE, REFUSED_AFTER_TEST_EXIT} refused_start_t;

  task automatic refused_after_reset(refused_start_t start);
    string names[3] = '{"from the second edge after rst_n", "from the first edge after rst_n", "from cycle e+26 of a test exit"};
    string name = names[start];
    int offered_cycles = 0;
    int expected_offered = start == REFUSED_FROM_FIRST_EDGE ? 3 : 2;
    longint refused_before;
    logic [31:0] stall_count;

    // The caller has drained the last frame. The test exit follows it within
    // WAKE_QUIET cycles, so the pixel that it refuses is not taken for a
    // wake-up from idle.
    pixel_hold = 1'b1;
    mask_hold = 1'b1;
    pixel_with_mask = 1'b1;
    picture_mixed(1, 50);
    send_frame(make_frame($sformatf("offered %s", name)));
    @(posedge clk);
    #(DRIVE_SKEW);
    case (start)
      REFUSED_FROM_SECOND_EDGE: begin
        core_reset(CORE_RESET_LENGTH);
        wait (reset_edges == 1);
        #(DRIVE_SKEW);
        pixel_hold = 1'b0;
        mask_hold = 1'b0;
      end
      REFUSED_FROM_FIRST_EDGE: begin
        core_reset(CORE_RESET_LENGTH);
        pixel_hold = 1'b0;
        mask_hold = 1'b0;
      end
      default: begin
        test_enter_now();
        tst_en = 1'b0;
        repeat (25)
          test_next();
        pixel_hold = 1'b0;
        mask_hold = 1'b0;

        // The restart ends as in test_exit, while the pixel is watched below.
        fork
          begin
            repeat (2)
              test_next();
            core_down_end();
          end
        join_none
      end
    endcase

    // Edges with the pixel offered, up to its transfer
    do begin
      @(posedge clk);
      if (pix_valid)
        offered_cycles++;
    end while (!(pix_valid && pix_ready === 1'b1));
    refused_before = refused_cycles;
    if (offered_cycles != expected_offered)
      fail($sformatf("first pixel offered %s: offered at %0d edges up to its transfer, expected %0d", name, offered_cycles, expected_offered));
    wait_drained();
    pixel_with_mask = 1'b0;

    // Refused cycles later in the frame count too.
    reg_read(REG_STALL_COUNT, stall_count);
    if (stall_count != 1 + refused_cycles - refused_before)
      fail($sformatf("first pixel offered %s: STALL_COUNT is %0d, expected %0d", name, stall_count, 1 + refused_cycles - refused_before));
    case_results.push_back($sformatf("first pixel offered %s: STALL_COUNT %0d, %0d refused cycles after the transfer",
                                     name, stall_count, refused_cycles - refused_before));
  endtask

  // RESETS
  // The reset comes a given number of clk cycles after the access's setup phase.
  task automatic reset_during(int kind, bit write, int offset, logic [31:0] value, logic [31:0] count_before);
    logic [31:0] data;
    apb_result_t result;
    fork
      apb_access(write, write ? REG_RATE_STEP : REG_FRAME_COUNT, value, data, result);
      begin
        @(posedge apb_pclk);
        repeat (offset)
          @(posedge clk);
        #(period_ns * 0.3);
        case (kind)
          0: core_reset(CORE_RESET_LENGTH);
          1: apb_reset(APB_RESET_LENGTH);
          default: both_resets(CORE_RESET_LENGTH);
        endcase
      end
    join

    if (write && kind == 0 && result != APB_OKAY)
      fail($sformatf("configuration write with a core reset %0d cycles in ended as %s", offset, result.name()));
    if (write && kind != 0 && result == APB_SLVERR)
      fail($sformatf("configuration write with an APB reset %0d cycles in ended with PSLVERR", offset));
    if (!write && kind == 1 && result == APB_SLVERR)
      fail($sformatf("status read with an APB reset alone %0d cycles in ended with PSLVERR", offset));
    if (!write && result == APB_OKAY && data !== count_before)
      fail($sformatf("status read with reset %0d at %0d cycles returned %08h, expected %08h or no answer", kind, offset, data, count_before));

    // An access in the first cycle after the reset, and one after the core is seen out of it
    if (kind == 0) begin
      apb_access(1'b0, REG_FRAME_COUNT, 0, data, result);
      if (result == APB_OKAY && data !== 0)
        fail($sformatf("FRAME_COUNT reads %08h right after a core reset", data));
      #(3 * period_ns + APB_PERIOD);
      reg_check(REG_FRAME_COUNT, 0);
      if (write)
        reg_check(REG_RATE_STEP, value);
    end
    else begin
      reg_check(REG_ID, ID_VALUE);
      reg_check(REG_RATE_STEP, 16);
      #(3 * period_ns + APB_PERIOD);
      reg_check(REG_FRAME_COUNT, kind == 1 ? count_before : 0);
    end
  endtask

  task automatic run_resets();
    venc_frame frame;
    logic [31:0] frame_count;
    logic [31:0] data;
    apb_result_t result;

    settings = default_settings();
    settings.frame_stripes = 2;
    write_settings();
    ready_mode = READY_RANDOM;

    // Core reset mid-frame, after two of the three mask words of the next
    // frame's first stripe, with the sources running on. The next frame is
    // lost with its mask start, and the one after it must be coded.
    picture_mixed(2, 50);
    send_frame(make_frame("cut by a core reset"));
    picture_mixed(2, 60);
    frame = make_frame("mask cut by the core reset");
    send_frame(frame);
    picture_mixed(2, 40);
    send_frame(make_frame("after a core reset"));
    wait_mask_word(frame.number, 2);
    #(period_ns * $urandom_range(0, 99) / 100.0);
    core_reset(CORE_RESET_LENGTH);
    apb_access(1'b0, REG_FRAME_COUNT, 0, data, result);
    if (result == APB_OKAY && data !== 0)
      fail($sformatf("FRAME_COUNT reads %08h right after a core reset", data));
    if (tst_dout !== 0)
      fail($sformatf("tst_dout is %016h after a core reset", tst_dout));
    wait_drained();
    settings.frame_stripes = 1;
    write_settings();

    // Core reset between a frame's first mask word and its first pixel
    pixel_hold = 1'b1;
    picture_mixed(1, 30);
    frame = make_frame("reset after its mask start");
    send_frame(frame);
    picture_mixed(1, 70);
    send_frame(make_frame("after the reset between starts"));
    wait_mask_start(frame.number);
    repeat (4)
      @(posedge clk);
    core_reset(CORE_RESET_LENGTH);
    pixel_hold = 1'b0;
    wait_drained();

    // APB reset mid-frame: the core keeps running on its configuration.
    reg_read(REG_FRAME_COUNT, frame_count);
    picture_mixed(1, 50);
    frame = make_frame("through an APB reset");
    send_frame(frame);
    wait_pixels($urandom_range(1000, 9000));
    apb_reset(APB_RESET_LENGTH);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_FRAME, 90);
    reg_check(REG_RATE_BASE, 32'h2000);
    reg_check(REG_RATE_DRAIN, 55555);
    reg_check(REG_RATE_LEVEL, 0);
    reg_check(REG_RATE_STEP, 16);
    reg_check(REG_RATE_TARGET, 14912);

    // BUSY falls between words while the stripe fills, so it is read once
    // the MBs run without a gap.
    wait_mbs_running(frame.number);
    reg_check(REG_STATUS, 32'(1 << STATUS_BUSY));
    picture_mixed(1, 50);
    send_frame(make_frame("after an APB reset"));
    wait_drained();
    reg_check(REG_FRAME_COUNT, frame_count + 2);
    write_settings();

    // Both resets mid-frame: the core returns to the reset configuration until it is written again.
    picture_mixed(1, 50);
    frame = make_frame("cut by both resets");
    send_frame(frame);
    wait_mask_start(frame.number);
    mask_hold = 1'b1;
    picture_mixed(1, 50);
    frame = make_frame("after both resets");
    send_frame(frame);
    wait_pixels($urandom_range(1000, 9000));
    both_resets(CORE_RESET_LENGTH);
    write_settings();
    mask_hold = 1'b0;
    wait_drained();

    // Each reset in each cycle of a configuration write and of a status read
    reg_read(REG_FRAME_COUNT, frame_count);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 44; offset++) begin
        reg_read(REG_FRAME_COUNT, frame_count);
        reset_during(kind, 1'b1, offset, 32'(offset + 100), frame_count);
        write_settings();
        reg_read(REG_FRAME_COUNT, frame_count);
        reset_during(kind, 1'b0, offset, 0, frame_count);
        write_settings();
        if (failed)
          break;
      end
      picture_mixed(1, 50);
      send_frame(make_frame($sformatf("after reset sweep %0d", kind)));
      wait_drained();
    end

    // One refused pixel after each kind of core reset
    settings = default_settings();
    settings.frame_stripes = 1;
    write_settings();
    ready_mode = READY_ALWAYS;
    pixel_mode = PACE_FULL;
    refused_after_reset(REFUSED_FROM_SECOND_EDGE);
    refused_after_reset(REFUSED_FROM_FIRST_EDGE);
    refused_after_reset(REFUSED_AFTER_TEST_EXIT);

    if (case_selected("wake"))
      wake_cases();
  endtask

  // WAKE-UP CASES
  // A frame after a long idle, frames whose first mask word and first pixel
  // come in the first cycle after a core reset and after both resets, and
  // frames that start at each point of a configuration write.
  task automatic wake_cases();
    int failures = failure_count;
    int wakes = wake_count;
    int frames_sent = 0;

    run_limit = $realtime + 3ms;
    settings = default_settings();
    settings.frame_stripes = 1;
    write_settings();
    ready_mode = READY_ALWAYS;
    pixel_mode = PACE_FULL;
    mask_gap_max = 0;
    wait_drained();

    repeat (2 * WAKE_QUIET)
      @(posedge clk);
    picture_mixed(1, 50);
    send_frame(make_frame("after idle"));
    frames_sent++;
    wait_drained();

    // The holds fall after the second edge of the synchronizer, so both
    // sources offer from the edge at which the ports leave reset. Both
    // resets together would return FRAME to 90 stripes, so only the core reset
    // is used here.
    pixel_hold = 1'b1;
    mask_hold = 1'b1;
    pixel_with_mask = 1'b1;
    picture_mixed(1, 50);
    send_frame(make_frame("in the cycle after a reset"));
    frames_sent++;
    @(posedge clk);
    #(DRIVE_SKEW);
    core_reset(CORE_RESET_LENGTH);
    wait (reset_edges == PORT_RESET_CYCLES - 1);
    #(DRIVE_SKEW);
    pixel_hold = 1'b0;
    mask_hold = 1'b0;
    wait_drained();
    pixel_with_mask = 1'b0;

    // The write takes 3 apb_pclk cycles and reaches the core within 4 more
    // and 12 clk cycles, about 45 clk cycles in all.
    for (int offset = 0; offset <= 48; offset += 8) begin
      repeat (WAKE_QUIET + 10)
        @(posedge clk);
      pixel_hold = 1'b1;
      mask_hold = 1'b1;
      picture_mixed(1, 50);
      send_frame(make_frame($sformatf("%0d cycles into a write", offset)));
      frames_sent++;
      fork
        reg_write(REG_RATE_STEP, settings.scale_step);
        begin
          @(posedge apb_pclk);
          repeat (offset)
            @(posedge clk);
          #(DRIVE_SKEW);
          pixel_hold = 1'b0;
          mask_hold = 1'b0;
        end
      join
      wait_drained();
    end

    mask_gap_max = 3;
    if (wake_count - wakes != frames_sent)
      fail($sformatf("the wake-up monitor saw %0d wake-ups for %0d frames", wake_count - wakes, frames_sent));
    case_results.push_back($sformatf("wake-up cases: %s, %0d wake-ups checked",
                                     failure_count == failures ? "PASS" : "FAIL", wake_count - wakes));
  endtask

  // REGISTERS
  task automatic run_registers();
    venc_frame frame;
    logic [31:0] data;
    logic [11:0] unmapped[5] = '{12'h01C, 12'h030, 12'h400, 12'hFFC, 12'h005};

    // Reset values and field widths
    reg_check(REG_FRAME, 90);
    reg_check(REG_RATE_BASE, 32'h2000);
    reg_check(REG_RATE_DRAIN, 55555);
    reg_check(REG_RATE_LEVEL, 0);
    reg_check(REG_RATE_STEP, 16);
    reg_check(REG_RATE_TARGET, 14912);
    reg_check(REG_STATUS, 0);
    reg_check(REG_FRAME_COUNT, 0);
    reg_check(REG_STRIPE_BITS, 0);
    reg_check(REG_STALL_COUNT, 0);
    reg_write(REG_FRAME, 32'hFFFF_FF81);
    reg_check(REG_FRAME, 1);
    reg_write(REG_RATE_BASE, '1);
    reg_check(REG_RATE_BASE, 32'h0003_FF03);
    reg_write(REG_RATE_DRAIN, '1);
    reg_check(REG_RATE_DRAIN, 32'h000F_FFFF);
    reg_write(REG_RATE_LEVEL, '1);
    reg_check(REG_RATE_LEVEL, 0);
    reg_write(REG_RATE_TARGET, '1);
    reg_check(REG_RATE_TARGET, 32'h000F_FFFF);
    reg_write(REG_RATE_STEP, '1);
    reg_check(REG_RATE_STEP, 32'h0000_00FF);
    reg_expect_error(1'b1, REG_FRAME, 0);
    reg_expect_error(1'b1, REG_FRAME, 91);
    reg_expect_error(1'b1, REG_FRAME, 127);
    reg_check(REG_FRAME, 1);
    reg_write(REG_FRAME, 90);
    reg_check(REG_FRAME, 90);
    foreach (unmapped[i]) begin
      reg_expect_error(1'b0, unmapped[i], 0);
      reg_expect_error(1'b1, unmapped[i], '1);
    end
    reg_write(REG_ID, 0);
    reg_write(REG_FRAME_COUNT, '1);
    reg_write(REG_STRIPE_BITS, '1);
    reg_write(REG_STALL_COUNT, '1);
    reg_check(REG_ID, ID_VALUE);
    reg_check(REG_FRAME_COUNT, 0);
    reg_check(REG_STRIPE_BITS, 0);
    reg_check(REG_STALL_COUNT, 0);

    // Counters, BUSY and the input stall count after a frame with output stalls
    settings = default_settings();
    settings.frame_stripes = 2;
    write_settings();
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    pixel_mode = PACE_RANDOM;
    picture_mixed(2, 60);
    frame = make_frame("counted");
    send_frame(frame);
    wait_pixels(12000);
    reg_read(REG_STATUS, data);
    if (!data[STATUS_BUSY])
      fail("STATUS.BUSY is 0 during a frame");
    wait_drained();
    ready_mode = READY_ALWAYS;
    pixel_mode = PACE_FULL;
    reg_check(REG_STATUS, 0);
    reg_check(REG_FRAME_COUNT, 1);
    reg_check(REG_STRIPE_BITS, 32 * frame.stripe_words[1]);
    reg_check(REG_STALL_COUNT, 32'(refused_cycles));
    $display("STALL_COUNT %0d", refused_cycles);

    // Start-of-frame errors leave the stream as it is.
    settings.frame_stripes = 1;
    write_settings();
    picture_mixed(1, 50);
    frame = make_frame("with a second pix_sof");
    frame.extra_sof = 4321;
    send_frame(frame);
    picture_mixed(1, 50);
    frame = make_frame("without pix_sof");
    frame.sof_pixel = -1;
    send_frame(frame);
    wait_drained();
    reg_check(REG_STATUS, 32'(1 << STATUS_SOF_ERROR));
    reg_write(REG_STATUS, 0);
    reg_check(REG_STATUS, 32'(1 << STATUS_SOF_ERROR));
    reg_write(REG_STATUS, 1);
    reg_check(REG_STATUS, 0);

    // Forced NEAR or scale alone, with the controller at its top level from stripe 2 on
    settings = default_settings();
    settings.frame_stripes = 3;
    settings.near_base = 1;
    settings.scale_base = 0;
    settings.rate_target = 0;
    settings.scale_step = 80;
    settings.force_near = 1'b1;
    write_settings();
    picture_mixed(3, 50);
    send_frame(make_frame("NEAR forced"));
    wait_drained();
    settings.force_near = 1'b0;
    settings.force_scale = 1'b1;
    write_settings();
    picture_mixed(3, 50);
    send_frame(make_frame("scale forced to 0"));
    wait_drained();

    // While the core is in reset, core-side registers answer PSLVERR and configuration writes are kept.
    rst_n = 1'b0;
    core_down_begin();
    #(CORE_RESET_LENGTH);
    reg_expect_error(1'b0, REG_STATUS, 0);
    reg_expect_error(1'b0, REG_FRAME_COUNT, 0);
    reg_expect_error(1'b0, REG_STRIPE_BITS, 0);
    reg_expect_error(1'b0, REG_STALL_COUNT, 0);
    reg_expect_error(1'b1, REG_STATUS, 1);
    settings = default_settings();
    settings.frame_stripes = 1;
    settings.near_base = 2;
    settings.scale_base = 50;
    settings.force_near = 1'b1;
    settings.force_scale = 1'b1;
    reg_write(REG_FRAME, settings.frame_stripes);
    reg_write(REG_RATE_BASE, rate_base_word(settings));
    reg_check(REG_RATE_BASE, rate_base_word(settings));
    reg_check(REG_ID, ID_VALUE);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    core_down_end();
    #(3 * period_ns + APB_PERIOD);
    wait_config();
    reg_check(REG_FRAME_COUNT, 0);
    picture_mixed(1, 50);
    send_frame(make_frame("configured in reset"));
    wait_drained();
  endtask

  // RUN
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("show=%d", show_words));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("lanes=%d", lanes));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    check_model();
    start_up(test_name == "resets");
    case (test_name)
      "workload": run_workload();
      "paced": run_paced();
      "idle": run_idle();
      "link": run_link();
      "stalls": run_stalls();
      "masks": run_masks();
      "stripe_ends": run_stripe_ends();
      "tail": run_tail();
      "transform": run_transform();
      "frames": run_frames();
      "sramtest": run_sramtest();
      "resets": run_resets();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (frames_received == 0)
      fail("no frame received");
    if (frames_received != frames_expected)
      fail($sformatf("%0d frames received of %0d expected", frames_received, frames_expected));
    $display("%0d frames, %0d words checked, %0d words lost in restarts", frames_received, words_received, words_lost);
    $display("%s", rate_summary());
    finish_run();
  end

endmodule
