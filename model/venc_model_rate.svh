  // RATE CONTROL
  // Costs in 1/16 bit per sample, by level and activity class, with the
  // predictive path's lines that the activity does not see at the costliest
  // class. Level 4 needs none, because the rule takes it wherever levels 0 to 3
  // do not fit.
  int rate_cost_predict [4][9] = '{
    '{52, 71, 88, 99, 112, 124, 134, 142, 142},
    '{46, 49, 63, 74, 86, 98, 108, 117, 117},
    '{42, 42, 52, 62, 74, 86, 96, 103, 103},
    '{39, 39, 46, 54, 65, 77, 89, 95, 95}
  };
  int rate_cost_transform [4][9] = '{
    '{3, 6, 8, 8, 31, 33, 40, 49, 49},
    '{2, 5, 6, 6, 24, 26, 30, 39, 39},
    '{2, 4, 5, 5, 21, 23, 23, 32, 32},
    '{2, 4, 5, 5, 18, 20, 20, 27, 27}
  };

  localparam int RATE_SAMPLES_PER_MB = 224;    // 32 samples on each of lines 0 to 6

  // Settings taken from the stripe headers of the stream, by stripe index
  int header_near [int];
  int header_scale [int];
  int header_level [int];        // RBUF level in words at the decision

  // ACTIVITY
  // Sum of absolute differences to the previous sample of the same component on
  // the same line, lines 0 to 6, by group of 8 MBs and path (0 transform, 1 predictive).
  function automatic void rate_measure(int stripe, output int sums[10][2]);
    int line;
    int luma_step;
    int chroma_step;
    int chroma;
    int previous;
    foreach (sums[g, p])
      sums[g][p] = 0;
    for (int row = 0; row < 7; row++) begin
      line = 8 * stripe + row;
      for (int column = 0; column < WIDTH; column++) begin
        luma_step = (column > 0) ? int'(pic_y[line][column]) - int'(pic_y[line][column - 1]) : 0;
        if (column < 2) begin
          chroma_step = 0;
        end else begin
          chroma = (column % 2 == 0) ? pic_cb[line][column / 2] : pic_cr[line][column / 2];
          previous = (column % 2 == 0) ? pic_cb[line][column / 2 - 1] : pic_cr[line][column / 2 - 1];
          chroma_step = chroma - previous;
        end
        sums[column / 128][mask[stripe][column / 16]] += (luma_step < 0 ? -luma_step : luma_step) + (chroma_step < 0 ? -chroma_step : chroma_step);
      end
    end
  endfunction

  // Number of thresholds 1, 2, 4 ... 128 that the mean activity reaches
  function automatic int rate_class(int sum, int mbs);
    int result = 0;
    for (int k = 0; k < 8; k++)
      if (sum >= (RATE_SAMPLES_PER_MB * mbs) << k)
        result++;
    return result;
  endfunction

  // ESTIMATE
  // A group's bits at q = 16, divided by 16
  function automatic int rate_units(int sums[10][2], bit stripe_mask[80], int group, int level);
    int masked = 0;
    for (int mb = 8 * group; mb < 8 * group + 8; mb++)
      masked += stripe_mask[mb];
    return masked * rate_cost_predict[level][rate_class(sums[group][1], masked)]
         + (8 - masked) * rate_cost_transform[level][rate_class(sums[group][0], 8 - masked)];
  endfunction

  // The tables' own estimate, with q = 16
  function automatic int rate_estimate(int sums[10][2], bit stripe_mask[80], int group, int level);
    return 16 * rate_units(sums, stripe_mask, group, level);
  endfunction

  // The largest running excess of estimated bits over the drain at a group
  // boundary, with the stripe's factor in sixteenths
  function automatic longint rate_peak(int sums[10][2], bit stripe_mask[80], int level, int factor, int drain, ref longint steps[10]);
    longint total = 0;
    longint peak = 0;
    for (int group = 0; group < 10; group++) begin
      total += longint'(factor) * rate_units(sums, stripe_mask, group, level) - drain / 10;
      steps[group] = total;
      if (group == 0 || total > peak)
        peak = total;
    end
    return peak;
  endfunction

  // The largest climb of the running excess from an earlier boundary or the
  // stripe's start, which is what a group leaves in an RBUF that was empty
  function automatic longint rate_rise(int sums[10][2], bit stripe_mask[80], int level, int factor, int drain);
    longint total = 0;
    longint lowest = 0;
    longint rise = 0;
    for (int group = 0; group < 10; group++) begin
      total += longint'(factor) * rate_units(sums, stripe_mask, group, level) - drain / 10;
      if (group == 0 || total - lowest > rise)
        rise = total - lowest;
      if (total < lowest)
        lowest = total;
    end
    return rise;
  endfunction

  // DECISION
  // The smallest level whose running estimate stays within the target from the
  // level F (in words of RBUF) sampled at the stripe's first read, and whose
  // rise stays within it from empty, else the top one.
  function automatic int rate_decide(int sums[10][2], bit stripe_mask[80], int level_words, int target, int drain, int factor);
    longint steps[10];
    for (int level = 0; level < 4; level++)
      if (64 * longint'(level_words) + rate_peak(sums, stripe_mask, level, factor, drain, steps) <= target
          && rate_rise(sums, stripe_mask, level, factor, drain) <= target)
        return level;
    return 4;
  endfunction

  // FEEDBACK
  // What a decision leaves for the factor of the stripes after it
  typedef struct {
    int factor;                  // q of the next stripe, in sixteenths
    int level_words;             // F of the decision
    int units;                   // U of the decision, at min(3, level)
  } rate_feedback_t;

  localparam int RATE_FACTOR_UNIT = 16;        // the tables' own estimate
  localparam int RATE_FACTOR_START = 16;       // a frame's first stripe
  localparam int RATE_FACTOR_MAX = 127;

  // The stripe's own estimate at the level chosen, with q = 16, divided by 16
  function automatic int rate_stripe_units(int sums[10][2], bit stripe_mask[80], int level);
    int total = 0;
    for (int group = 0; group < 10; group++)
      total += rate_units(sums, stripe_mask, group, level > 3 ? 3 : level);
    return total;
  endfunction

  // The factor of a stripe, whose predecessor's decision left last
  function automatic int rate_factor(rate_feedback_t last, bit first);
    return first ? RATE_FACTOR_START : last.factor;
  endfunction

  // What the decision of a stripe leaves, from its RBUF level in words, the
  // level chosen and what the decision before left. Where RBUF rose since
  // then, the stripe before cost 64 x rise + RATE_DRAIN bits. A level that
  // did not rise leaves the factor to fall by one, because an RBUF that ran
  // empty drained less than RATE_DRAIN.
  function automatic rate_feedback_t rate_feedback(rate_feedback_t last, bit first, int sums[10][2], bit stripe_mask[80],
                                                   int level_words, int level, int drain);
    rate_feedback_t next;
    longint real_bits = 64 * (longint'(level_words) - last.level_words) + drain;
    longint observed = 0;
    int factor = rate_factor(last, first);
    next.level_words = level_words;
    next.units = rate_stripe_units(sums, stripe_mask, level);
    if (!first && level_words > last.level_words) begin
      observed = (real_bits + last.units - 1) / last.units;
      if (observed > RATE_FACTOR_MAX)
        observed = RATE_FACTOR_MAX;
    end
    if (factor - 1 > observed)
      observed = factor - 1;
    next.factor = observed < RATE_FACTOR_UNIT ? RATE_FACTOR_UNIT : int'(observed);
    return next;
  endfunction

  function automatic void rate_settings(int level, output int near, output int scale);
    near = force_near ? near_base : near_base + level;
    if (near > 3) near = 3;
    scale = force_scale ? scale_base : scale_base + level * scale_step;
    if (scale > 255) scale = 255;
    if (scale == 0) scale = 1;
  endfunction

  function automatic void rate_stripe_mask(int stripe, output bit stripe_mask[80]);
    foreach (stripe_mask[mb])
      stripe_mask[mb] = mask[stripe][mb];
  endfunction

  // The feedback that the decisions of the frame have left so far
  rate_feedback_t rate_state;

  // The settings of a stripe: those of its header where the stream gave one,
  // else the rule with the header's level or an empty RBUF. Stripes must come
  // in order from the frame's first.
  function automatic void rate_tag(int stripe, output int near, output int scale, output int level_words);
    int sums[10][2];
    bit stripe_mask[80];
    int level;
    level_words = header_level.exists(stripe) ? header_level[stripe] : 0;
    rate_measure(stripe, sums);
    rate_stripe_mask(stripe, stripe_mask);
    level = rate_decide(sums, stripe_mask, level_words, rate_target, rate_drain, rate_factor(rate_state, stripe == 0));
    rate_state = rate_feedback(rate_state, stripe == 0, sums, stripe_mask, level_words, level, rate_drain);
    if (header_near.exists(stripe)) begin
      near = header_near[stripe];
      scale = header_scale[stripe];
      return;
    end
    rate_settings(level, near, scale);
  endfunction
