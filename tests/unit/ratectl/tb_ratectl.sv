// Rate controller unit testbench: decisions against the model's rule for sampled activities and levels.
module tb_ratectl;

  import venc_model_pkg::*;

  localparam int DECISIONS = 400;
  localparam int DECISION_CYCLES = 49;
  localparam int GATE_CYCLES = 16;           // from the stripe's start, the feedback stored

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        measure_done = 1'b0;
  logic        stripe_first = 1'b0;
  logic [3:0]  measure_group;
  logic [18:0] measure_masked;
  logic [18:0] measure_unmasked;
  logic [79:0] mask_bits = '0;
  logic [9:0]  rbuf_level = '0;
  logic        stripe_start = 1'b0;
  logic        rate_ready;
  logic [1:0]  tag_near;
  logic [7:0]  tag_scale;
  logic [9:0]  tag_level;
  logic [1:0]  cfg_near_base = '0;
  logic [7:0]  cfg_scale_base = '0;
  logic        cfg_force_near = 1'b0;
  logic        cfg_force_scale = 1'b0;
  logic [19:0] cfg_rate_drain = '0;
  logic [19:0] cfg_rate_target = '0;
  logic [7:0]  cfg_scale_step = '0;

  int sums[10][2];
  bit stripe_mask[80];

  always #5 clk = ~clk;

  // ROOT GATE
  // The controller runs on a clock gated by its own request, as in the top
  // level, where the intake announces the measure's end one cycle ahead.
  logic active;
  logic measure_next = 1'b0;
  logic gate_on;
  logic unit_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gate_on <= 1'b1;
    else
      gate_on <= active | measure_next;
  end

  venc_clock_gate u_gate (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (gate_on),
    .scan_en (1'b0),
    .gclk    (unit_clk)
  );

  venc_ratectl u_ratectl (
    .clk              (unit_clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .measure_done     (measure_done),
    .stripe_first     (stripe_first),
    .measure_group    (measure_group),
    .measure_masked   (measure_masked),
    .measure_unmasked (measure_unmasked),
    .mask_bits        (mask_bits),
    .rbuf_level       (rbuf_level),
    .stripe_start     (stripe_start),
    .rate_ready       (rate_ready),
    .tag_near         (tag_near),
    .tag_scale        (tag_scale),
    .tag_level        (tag_level),
    .cfg_near_base    (cfg_near_base),
    .cfg_scale_base   (cfg_scale_base),
    .cfg_force_near   (cfg_force_near),
    .cfg_force_scale  (cfg_force_scale),
    .cfg_rate_drain   (cfg_rate_drain),
    .cfg_rate_target  (cfg_rate_target),
    .cfg_scale_step   (cfg_scale_step),
    .active           (active)
  );

  // The intake's sums as the controller selects them
  assign measure_masked = (measure_group < 4'd10) ? 19'(sums[measure_group][1]) : 19'd0;
  assign measure_unmasked = (measure_group < 4'd10) ? 19'(sums[measure_group][0]) : 19'd0;

  // RESULTS
  int passed = 0;
  int failed = 0;
  bit first_ready_take = 1'b0;               // the decision under test takes its tag as rate_ready rises
  int first_ready_failed = 0;

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (first_ready_take)
        first_ready_failed++;
      if (failed <= 20) $display("FAIL %s", message);
    end
  endfunction

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  // STIMULUS
  // Sums on and next to every class threshold, and anywhere up to the 19-bit range
  function automatic int random_sum(int mbs);
    int base = 224 * mbs;
    case ($urandom_range(0, 3))
      0: return $urandom_range(0, 524287);
      1: return $urandom_range(0, 2 * base + 1);
      default: begin
        int edge_value = (base << $urandom_range(0, 7)) + $urandom_range(0, 2) - 1;
        return (edge_value < 0) ? 0 : (edge_value > 524287) ? 524287 : edge_value;
      end
    endcase
  endfunction

  function automatic void random_case(int index);
    int kind = $urandom_range(0, 5);
    foreach (stripe_mask[mb])
      stripe_mask[mb] = (kind == 0) ? 1'b0 : (kind == 1) ? 1'b1 : 1'($urandom_range(0, 1));
    for (int g = 0; g < 10; g++) begin
      int masked = 0;
      for (int mb = 8 * g; mb < 8 * g + 8; mb++)
        masked += stripe_mask[mb];
      sums[g][1] = (masked == 0) ? 0 : random_sum(masked);
      sums[g][0] = (masked == 8) ? 0 : random_sum(8 - masked);
    end
    if (index == 0) begin
      near_base = 0;
      scale_base = 32;
      force_near = 0;
      force_scale = 0;
      rate_drain = 55555;
      rate_target = 14912;
      scale_step = 16;
    end else begin
      near_base = $urandom_range(0, 3);
      scale_base = ($urandom_range(0, 7) == 0) ? 0 : $urandom_range(0, 255);
      force_near = ($urandom_range(0, 7) == 0);
      force_scale = ($urandom_range(0, 7) == 0);
      rate_drain = ($urandom_range(0, 7) == 0) ? ($urandom_range(0, 1) ? 0 : 1048575) : $urandom_range(0, 120000);
      rate_target = ($urandom_range(0, 7) == 0) ? ($urandom_range(0, 1) ? 0 : 1048575) : $urandom_range(0, 60000);
      scale_step = ($urandom_range(0, 7) == 0) ? 0 : $urandom_range(0, 255);
    end
  endfunction

  // FEEDBACK
  // The model's feedback from the decisions so far, and the factor of the
  // stripe being decided
  rate_feedback_t feedback = '{RATE_FACTOR_START, 0, 0};
  int factor = RATE_FACTOR_UNIT;

  // Stripes whose feedback reached each case of the rule
  int rises_seen = 0;                        // the observed factor raised q
  int equals_seen = 0;
  int falls_seen = 0;
  int saturated_seen = 0;
  int decays_seen = 0;
  int no_rise_seen = 0;                      // no rise, where R alone would have raised q
  int restarts_seen = 0;
  int forced_seen = 0;

  // Decisions whose RBUF level moved in the decision cycle
  int decision_writes = 0;                   // tag taken after the sweep
  int decision_reads = 0;
  int first_ready_writes = 0;                // tag taken in the first ready cycle
  int first_ready_reads = 0;

  function automatic void count_feedback(bit first, int level_words, rate_feedback_t next);
    longint change = longint'(level_words) - feedback.level_words;
    longint real_bits = 64 * change + rate_drain;
    int decayed = (factor - 1 < RATE_FACTOR_UNIT) ? RATE_FACTOR_UNIT : factor - 1;
    if (first) begin
      if (feedback.factor != RATE_FACTOR_START)
        restarts_seen++;
      return;
    end
    if (change > 0 && next.factor > decayed)
      rises_seen++;
    if (change == 0)
      equals_seen++;
    if (change < 0)
      falls_seen++;
    if (change > 0 && real_bits > longint'(RATE_FACTOR_MAX) * feedback.units)
      saturated_seen++;
    if (next.factor == factor - 1 && next.factor > RATE_FACTOR_UNIT)
      decays_seen++;
    if (change <= 0 && real_bits > longint'(decayed) * feedback.units)
      no_rise_seen++;
    if ((force_near || force_scale) && factor != RATE_FACTOR_UNIT)
      forced_seen++;
  endfunction

  // One level of RBUF in the decision cycle against the rule
  task automatic check_level(string name, int level_words);
    int level;
    int near;
    int scale;
    rbuf_level <= 10'(level_words);
    tick();
    level = rate_decide(sums, stripe_mask, level_words, rate_target, rate_drain, factor);
    rate_settings(level, near, scale);
    check(tag_near == 2'(near) && tag_scale == 8'(scale) && tag_level == 10'(level_words),
          $sformatf("%s at level %0d words: NEAR %0d scale %0d level %0d, rule gives level %0d, NEAR %0d scale %0d with q %0d",
                    name, level_words, tag_near, tag_scale, tag_level, level, near, scale, factor));
  endtask

  // One cycle of RBUF: a write, a read or neither, within 0 to 512 words
  function automatic int rbuf_step(int level_words);
    int moved = level_words + $urandom_range(0, 2) - 1;
    return (moved < 0) ? 0 : (moved > 512) ? 512 : moved;
  endfunction

  // DIRECTED STRIPES
  // Two frames of plain content, the second with both FORCE bits: rising,
  // equal and falling levels, the factor at 127 and its decay, level 4 by the
  // peak and by the rise, and a frame start after a high factor. The factors
  // and levels are the rule's, worked out from the cost tables apart from the
  // model. An equal or falling level leaves q to fall by one, also at stripes
  // 4 and 5, where R over U would have raised it. A flat stripe on the
  // transform path has the smallest U, so that the rise after it saturates q
  // (stripes 11 and 12), and the late content reaches level 4 by the rise
  // alone only with q from 24 to 33 (stripes 21 and 22). RBUF gives a read in
  // the decision cycle of stripe 4 and takes a write in that of stripe 12,
  // which takes its tag in the first ready cycle. A feedback that took the
  // level of the decision cycle would see rises after them and give stripes 6
  // and 13 a q of 39 and 127.
  typedef enum int {CONTENT_GRAIN, CONTENT_FLAT, CONTENT_MASKED, CONTENT_LATE} content_t;

  localparam int DIRECTED = 23;
  localparam int DIRECTED_FORCED = 16;       // first stripe of the second frame
  localparam int DIRECTED_FIRST_READY = 12;
  content_t directed_content[DIRECTED] = '{
    CONTENT_GRAIN, CONTENT_GRAIN, CONTENT_GRAIN, CONTENT_GRAIN, CONTENT_GRAIN, CONTENT_GRAIN, CONTENT_GRAIN, CONTENT_GRAIN, CONTENT_GRAIN,
    CONTENT_FLAT, CONTENT_FLAT, CONTENT_FLAT, CONTENT_MASKED, CONTENT_MASKED, CONTENT_MASKED, CONTENT_MASKED,
    CONTENT_MASKED, CONTENT_MASKED, CONTENT_MASKED, CONTENT_MASKED, CONTENT_LATE, CONTENT_LATE, CONTENT_LATE};
  bit directed_first[DIRECTED] = '{1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0};
  int directed_words[DIRECTED] = '{10, 60, 160, 300, 250, 250, 420, 500, 100, 120, 300, 400, 400, 128, 128, 140, 40, 200, 480, 20, 330, 20, 60};
  int directed_move[DIRECTED] = '{0, 0, 0, 0, -1, 0, 0, 0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
  int directed_factor[DIRECTED] = '{16, 16, 24, 25, 27, 26, 25, 40, 43, 42, 41, 127, 127, 126, 125, 124, 16, 16, 17, 22, 21, 25, 24};
  int directed_level[DIRECTED] = '{0, 0, 0, 4, 3, 2, 4, 4, 3, 0, 0, 4, 4, 4, 4, 4, 1, 2, 4, 3, 4, 4, 4};

  // Every MB at one class: class 4 on the transform path, class 0 there, class
  // 1 on the predictive path, or groups 0 to 4 at class 0 on the transform
  // path and groups 5 to 9 at class 2 on the predictive path
  function automatic void directed_case(int index);
    content_t content = directed_content[index];
    foreach (stripe_mask[mb])
      stripe_mask[mb] = content == CONTENT_MASKED || (content == CONTENT_LATE && mb >= 40);
    for (int g = 0; g < 10; g++) begin
      sums[g][0] = content == CONTENT_GRAIN ? 20000 : 0;
      sums[g][1] = content == CONTENT_MASKED ? 1792 : (content == CONTENT_LATE && g >= 5) ? 3584 : 0;
    end
    near_base = index >= DIRECTED_FORCED ? 1 : 0;
    scale_base = index >= DIRECTED_FORCED ? 70 : 32;
    force_near = index >= DIRECTED_FORCED;
    force_scale = index >= DIRECTED_FORCED;
    rate_drain = 55555;
    rate_target = 14912;
    scale_step = 16;
  endfunction

  int below_limits[4];
  int above_limits[4];
  int rise_limits[4];                        // levels that only the rise rules out
  int gate_cycles_longest = 0;

  initial begin
    int cycles;
    int boundaries[$];
    longint steps[10];

    if ($test$plusargs("break")) begin
      // A check must fail on a bad rule: the model's cheapest transform cost is made dearer.
      rate_cost_transform[0][0] = rate_cost_transform[0][0] + 1;
      rate_cost_transform[1][1] = rate_cost_transform[1][1] + 2;
    end

    repeat (3) tick();
    rst_n <= 1'b1;
    tick();

    for (int d = 0; d < DECISIONS + DIRECTED; d++) begin
      bit first;
      int decision_words;
      int directed;
      int level;
      int moved_words;
      string name;
      rate_feedback_t next;

      directed = d - DECISIONS;

      // Frames of random length, RBUF levels that mostly move a little
      // from one decision to the next, and one tag in four taken in the
      // first ready cycle
      if (directed < 0) begin
        random_case(d);
        first = d == 0 || $urandom_range(0, 5) == 0;
        if ($urandom_range(0, 3) == 0)
          decision_words = $urandom_range(0, 512);
        else
          decision_words = feedback.level_words + $urandom_range(0, 160) - 60;
        decision_words = decision_words < 0 ? 0 : decision_words > 512 ? 512 : decision_words;
        first_ready_take = $urandom_range(0, 3) == 0;
      end else begin
        directed_case(directed);
        first = directed_first[directed];
        decision_words = directed_words[directed];
        first_ready_take = directed == DIRECTED_FIRST_READY;
      end
      name = $sformatf("decision %0d (taken %s)", d, first_ready_take ? "in the first ready cycle" : "after the sweep");
      factor = rate_factor(feedback, first);
      if (directed >= 0)
        check(factor == directed_factor[directed],
              $sformatf("directed stripe %0d: the model gives q %0d, worked out as %0d", directed, factor, directed_factor[directed]));

      cfg_near_base <= 2'(near_base);
      cfg_scale_base <= 8'(scale_base);
      cfg_force_near <= force_near;
      cfg_force_scale <= force_scale;
      cfg_rate_drain <= 20'(rate_drain);
      cfg_rate_target <= 20'(rate_target);
      cfg_scale_step <= 8'(scale_step);
      foreach (stripe_mask[mb])
        mask_bits[mb] <= stripe_mask[mb];
      tick();
      check(!rate_ready, $sformatf("%s: rate_ready before the measure", name));

      check(!gate_on, $sformatf("%s: the gate is open before the measure", name));
      stripe_first <= first;
      measure_next <= 1'b1;
      tick();
      measure_next <= 1'b0;
      measure_done <= 1'b1;
      tick();
      measure_done <= 1'b0;
      cycles = 1;

      // A tag taken in the first ready cycle carries the level of the cycle
      // before it, so RBUF moves through the measure and reaches the
      // decision's level only in that cycle.
      while (!rate_ready && cycles < 200) begin
        if (first_ready_take)
          rbuf_level <= 10'((cycles == DECISION_CYCLES - 1) ? decision_words : rbuf_step(int'(rbuf_level)));
        tick();
        cycles++;
      end
      check(cycles == DECISION_CYCLES, $sformatf("%s ready after %0d cycles, expected %0d", name, cycles, DECISION_CYCLES));
      check(u_ratectl.stripe_factor_q == 7'(factor),
            $sformatf("%s: the controller's q is %0d, the model's %0d", name, u_ratectl.stripe_factor_q, factor));

      // The first cycle with rate_ready already decides from the level of the cycle before
      begin
        int level;
        int near;
        int scale;
        level = rate_decide(sums, stripe_mask, int'(rbuf_level), rate_target, rate_drain, factor);
        rate_settings(level, near, scale);
        check(tag_near == 2'(near) && tag_scale == 8'(scale) && tag_level == rbuf_level,
              $sformatf("%s in its first ready cycle at level %0d words: NEAR %0d scale %0d, rule gives NEAR %0d scale %0d with q %0d",
                        name, rbuf_level, tag_near, tag_scale, near, scale, factor));
      end

      // Levels on each side of every level's limit, and a few anywhere, unless
      // the tag is taken before any of them
      boundaries.delete();
      for (int level = 0; level < 4; level++) begin
        longint peak;
        longint rise;
        longint limit;
        longint stored;
        peak = rate_peak(sums, stripe_mask, level, factor, rate_drain, steps);
        rise = rate_rise(sums, stripe_mask, level, factor, rate_drain);
        limit = (longint'(rate_target) - peak) >>> 6;
        stored = (limit < 0 || rise > rate_target) ? -1 : (limit > 1023) ? 1023 : limit;

        // The stored limit is held to -1 to 1023, and a level whose rise
        // exceeds the target is stored as -1. A negative limit gives the same
        // decision whatever its value, so only this check sees it.
        check(longint'(u_ratectl.limit[level]) == stored,
              $sformatf("%s: limit of level %0d is %0d, rule gives %0d with q %0d", name, level, u_ratectl.limit[level], stored, factor));
        if (limit < 0)
          below_limits[level]++;
        if (limit > 1023)
          above_limits[level]++;
        if (limit >= 0 && rise > rate_target)
          rise_limits[level]++;
        for (int offset = -1; offset <= 1; offset++)
          if (limit + offset >= 0 && limit + offset <= 512)
            boundaries.push_back(int'(limit + offset));
      end
      if (!first_ready_take) begin
        boundaries.push_back(0);
        boundaries.push_back(504);
        boundaries.push_back($urandom_range(0, 512));
        foreach (boundaries[i])
          check_level(name, boundaries[i]);
      end

      // DECISION CYCLE
      // The line store takes the tag here, or already in the first ready
      // cycle, and starts the stripe in the next cycle. RBUF may take a write
      // or give a read in either cycle, and the feedback must keep the level
      // of the tag and the level chosen from it.
      if (!first_ready_take)
        check_level(name, decision_words);
      level = rate_decide(sums, stripe_mask, decision_words, rate_target, rate_drain, factor);
      next = rate_feedback(feedback, first, sums, stripe_mask, decision_words, level, rate_drain);
      if (directed >= 0)
        check(level == directed_level[directed],
              $sformatf("directed stripe %0d: the model gives level %0d, worked out as %0d", directed, level, directed_level[directed]));
      count_feedback(first, decision_words, next);
      feedback = next;
      moved_words = (directed >= 0) ? decision_words + directed_move[directed] : rbuf_step(decision_words);
      if (first_ready_take) begin
        first_ready_writes += int'(moved_words > decision_words);
        first_ready_reads += int'(moved_words < decision_words);
      end else begin
        decision_writes += int'(moved_words > decision_words);
        decision_reads += int'(moved_words < decision_words);
      end
      rbuf_level <= 10'(moved_words);
      tick();
      rbuf_level <= 10'(rbuf_step(moved_words));
      stripe_start <= 1'b1;
      tick();
      stripe_start <= 1'b0;
      tick();
      check(!rate_ready, $sformatf("%s: rate_ready stays up after the stripe started", name));
      check(u_ratectl.feedback_level_q == 10'(feedback.level_words) && u_ratectl.feedback_units_q == 14'(feedback.units),
            $sformatf("%s: the feedback keeps level %0d words and U %0d, the tag's are %0d and %0d",
                      name, u_ratectl.feedback_level_q, u_ratectl.feedback_units_q, feedback.level_words, feedback.units));

      // Between decisions the intake shows the next stripe's first bit, which
      // the controller must not take. The gate closes once the feedback is in.
      stripe_first <= 1'($urandom_range(0, 1));
      cycles = 2;
      while (gate_on && cycles < 40) begin
        tick();
        cycles++;
      end
      check(cycles <= GATE_CYCLES, $sformatf("%s: the gate stays open %0d cycles after the stripe started", name, cycles));
      if (cycles > gate_cycles_longest)
        gate_cycles_longest = cycles;

      // The next decision sees q only where it does not start a frame
      check(u_ratectl.factor_q == 7'(feedback.factor),
            $sformatf("%s: the controller leaves q %0d for the next stripe, the model %0d", name, u_ratectl.factor_q, feedback.factor));
    end
    first_ready_take = 1'b0;

    for (int level = 0; level < 4; level++)
      check(below_limits[level] > 0 && above_limits[level] > 0,
            $sformatf("level %0d: %0d limits below 0 and %0d above 1023", level, below_limits[level], above_limits[level]));
    for (int level = 0; level < 4; level++)
      check(rise_limits[level] > 0, $sformatf("level %0d: no limit was ruled out by the rise alone", level));
    check(rises_seen > 0 && equals_seen > 0 && falls_seen > 0 && saturated_seen > 0 && decays_seen > 0 && no_rise_seen > 0
          && restarts_seen > 0 && forced_seen > 0,
          $sformatf("feedback cases: %0d rises, %0d equal, %0d falls, %0d at 127, %0d decays, %0d level did not rise, %0d frame starts, %0d forced",
                    rises_seen, equals_seen, falls_seen, saturated_seen, decays_seen, no_rise_seen, restarts_seen, forced_seen));
    check(decision_writes > 0 && decision_reads > 0,
          $sformatf("decision cycles after the sweep: %0d with an RBUF write and %0d with a read", decision_writes, decision_reads));
    check(first_ready_writes > 0 && first_ready_reads > 0,
          $sformatf("first ready cycles taken: %0d with an RBUF write and %0d with a read", first_ready_writes, first_ready_reads));
    $display("ratectl: %0d decisions, %0d of them directed", DECISIONS + DIRECTED, DIRECTED);
    $display("decision cycles after the sweep: %0d with an RBUF write, %0d with a read", decision_writes, decision_reads);
    $display("first ready cycles taken: %0d with an RBUF write, %0d with a read, %0d failed checks in those decisions",
             first_ready_writes, first_ready_reads, first_ready_failed);
    $display("feedback: %0d rises that raised q, %0d equal levels, %0d falls, %0d at 127, %0d decays, %0d where the level did not rise but R over U was above the decay, %0d frame starts after another factor, %0d with FORCE bits",
             rises_seen, equals_seen, falls_seen, saturated_seen, decays_seen, no_rise_seen, restarts_seen, forced_seen);
    $display("limits ruled out by the rise alone at levels 0 to 3: %0d %0d %0d %0d, gate open up to %0d cycles after a start",
             rise_limits[0], rise_limits[1], rise_limits[2], rise_limits[3], gate_cycles_longest);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
