  // RATE CONTROL
  // Costs in 1/16 bit per sample, by level and activity class. Level 4 needs
  // none, because the rule takes it wherever levels 0 to 3 do not fit.
  int rate_cost_predict [4][9] = '{
    '{20, 41, 61, 61, 61, 61, 61, 140, 140},
    '{20, 26, 38, 38, 39, 46, 46, 115, 115},
    '{19, 21, 29, 29, 32, 38, 38, 102, 102},
    '{19, 20, 25, 25, 29, 34, 34, 94, 94}
  };
  int rate_cost_transform [4][9] = '{
    '{2, 6, 8, 8, 29, 32, 32, 49, 49},
    '{2, 5, 6, 6, 23, 26, 26, 39, 39},
    '{2, 4, 5, 5, 20, 23, 23, 32, 32},
    '{2, 4, 5, 5, 17, 19, 19, 26, 26}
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
  function automatic int rate_estimate(int sums[10][2], bit stripe_mask[80], int group, int level);
    int masked = 0;
    for (int mb = 8 * group; mb < 8 * group + 8; mb++)
      masked += stripe_mask[mb];
    return 16 * (masked * rate_cost_predict[level][rate_class(sums[group][1], masked)]
               + (8 - masked) * rate_cost_transform[level][rate_class(sums[group][0], 8 - masked)]);
  endfunction

  // The largest running excess of estimated bits over the drain at a group boundary
  function automatic longint rate_peak(int sums[10][2], bit stripe_mask[80], int level, int drain, ref longint steps[10]);
    longint total = 0;
    longint peak = 0;
    for (int group = 0; group < 10; group++) begin
      total += rate_estimate(sums, stripe_mask, group, level) - drain / 10;
      steps[group] = total;
      if (group == 0 || total > peak)
        peak = total;
    end
    return peak;
  endfunction

  // DECISION
  // The smallest level whose running estimate stays within the target from the
  // level F (in words of RBUF) sampled at the stripe's first read, else the top one.
  function automatic int rate_decide(int sums[10][2], bit stripe_mask[80], int level_words, int target, int drain);
    longint steps[10];
    for (int level = 0; level < 4; level++)
      if (64 * longint'(level_words) + rate_peak(sums, stripe_mask, level, drain, steps) <= target)
        return level;
    return 4;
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

  // The settings of a stripe: those of its header where the stream gave one,
  // else the rule with the header's level or an empty RBUF.
  function automatic void rate_tag(int stripe, output int near, output int scale, output int level_words);
    int sums[10][2];
    bit stripe_mask[80];
    level_words = header_level.exists(stripe) ? header_level[stripe] : 0;
    if (header_near.exists(stripe)) begin
      near = header_near[stripe];
      scale = header_scale[stripe];
      return;
    end
    rate_measure(stripe, sums);
    rate_stripe_mask(stripe, stripe_mask);
    rate_settings(rate_decide(sums, stripe_mask, level_words, rate_target, rate_drain), near, scale);
  endfunction
