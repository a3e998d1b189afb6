// Rate controller unit testbench: decisions against the model's rule for sampled activities and levels.
module tb_ratectl;

  import venc_model_pkg::*;

  localparam int DECISIONS = 400;
  localparam int DECISION_CYCLES = 49;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        measure_done = 1'b0;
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

  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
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

  // One level of RBUF in the decision cycle against the rule
  task automatic check_level(int stripe, int level_words);
    int level;
    int near;
    int scale;
    rbuf_level <= 10'(level_words);
    tick();
    level = rate_decide(sums, stripe_mask, level_words, rate_target, rate_drain);
    rate_settings(level, near, scale);
    check(tag_near == 2'(near) && tag_scale == 8'(scale) && tag_level == 10'(level_words),
          $sformatf("decision %0d at level %0d words: NEAR %0d scale %0d level %0d, rule gives level %0d, NEAR %0d scale %0d",
                    stripe, level_words, tag_near, tag_scale, tag_level, level, near, scale));
  endtask

  int below_limits[4];
  int above_limits[4];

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

    for (int d = 0; d < DECISIONS; d++) begin
      random_case(d);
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
      check(!rate_ready, $sformatf("decision %0d: rate_ready before the measure", d));

      check(!gate_on, $sformatf("decision %0d: the gate is open before the measure", d));
      measure_next <= 1'b1;
      tick();
      measure_next <= 1'b0;
      measure_done <= 1'b1;
      tick();
      measure_done <= 1'b0;
      cycles = 1;
      while (!rate_ready && cycles < 200) begin
        tick();
        cycles++;
      end
      check(cycles == DECISION_CYCLES, $sformatf("decision %0d ready after %0d cycles, expected %0d", d, cycles, DECISION_CYCLES));

      // The first cycle with rate_ready already decides from the level of the cycle before
      begin
        int level;
        int near;
        int scale;
        level = rate_decide(sums, stripe_mask, int'(rbuf_level), rate_target, rate_drain);
        rate_settings(level, near, scale);
        check(tag_near == 2'(near) && tag_scale == 8'(scale) && tag_level == rbuf_level,
              $sformatf("decision %0d in its first ready cycle at level %0d words: NEAR %0d scale %0d, rule gives NEAR %0d scale %0d",
                        d, rbuf_level, tag_near, tag_scale, near, scale));
      end

      // Levels on each side of every level's limit, and a few anywhere
      boundaries.delete();
      for (int level = 0; level < 4; level++) begin
        longint peak;
        longint limit;
        longint stored;
        peak = rate_peak(sums, stripe_mask, level, rate_drain, steps);
        limit = (longint'(rate_target) - peak) >>> 6;
        stored = (limit < 0) ? -1 : (limit > 1023) ? 1023 : limit;

        // The stored limit is held to -1 to 1023. A negative limit gives the
        // same decision whatever its value, so only this check sees it.
        check(longint'(u_ratectl.limit[level]) == stored,
              $sformatf("decision %0d: limit of level %0d is %0d, rule gives %0d", d, level, u_ratectl.limit[level], stored));
        if (limit < 0)
          below_limits[level]++;
        if (limit > 1023)
          above_limits[level]++;
        for (int offset = -1; offset <= 1; offset++)
          if (limit + offset >= 0 && limit + offset <= 512)
            boundaries.push_back(int'(limit + offset));
      end
      boundaries.push_back(0);
      boundaries.push_back(504);
      boundaries.push_back($urandom_range(0, 512));
      foreach (boundaries[i])
        check_level(d, boundaries[i]);

      stripe_start <= 1'b1;
      tick();
      stripe_start <= 1'b0;
      tick();
      check(!rate_ready, $sformatf("decision %0d: rate_ready stays up after the stripe started", d));
    end

    for (int level = 0; level < 4; level++)
      check(below_limits[level] > 0 && above_limits[level] > 0,
            $sformatf("level %0d: %0d limits below 0 and %0d above 1023", level, below_limits[level], above_limits[level]));
    $display("ratectl: %0d decisions", DECISIONS);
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
