// Cost tables of the rate estimate from the model's coded bits, and the estimate's error on the test pictures.
module rate_tables;

  import venc_model_pkg::*;
  import venc_cases_pkg::*;

  // CALIBRATION
  // Every picture coded whole on each path at each level, bits of each MB
  // against the class of its own activity. A table entry is the average of
  // the picture kinds in that class, or the average of any one picture there
  // where that is larger, so that the costliest content seen at an activity
  // sets the estimate rather than the mix of pictures.
  localparam int CLASS_MBS_MIN = 8;

  longint cost_bits [2][4][9];
  longint cost_mbs [2][4][9];
  int cost_worst [2][4][9];

  function automatic void code_frame(int stripes, int level);
    int unsigned words[$];
    bit eofs[$];
    word_origin_t origins[$];
    entry_origin_t entries[$];
    frame_stripes = stripes;
    near_base = level > 3 ? 3 : level;
    scale_base = 32 + 16 * level;
    force_near = 1'b1;
    force_scale = 1'b1;
    header_near.delete();
    header_scale.delete();
    header_level.delete();
    encode_frame(words, eofs, origins, entries);
  endfunction

  function automatic int mb_activity(int stripe, int mb);
    int sums[10][2];
    bit saved[80];
    int result;
    foreach (saved[m]) begin
      saved[m] = mask[stripe][m];
      mask[stripe][m] = (m == mb);
    end
    rate_measure(stripe, sums);
    result = sums[mb / 8][1];
    foreach (saved[m])
      mask[stripe][m] = saved[m];
    return result;
  endfunction

  // Both stripes of the picture in the frame store, coded on each path and level
  task automatic calibrate_picture(string name, bit pooled);
    int activity [2][80];
    for (int stripe = 0; stripe < 2; stripe++)
      for (int mb = 0; mb < 80; mb++)
        activity[stripe][mb] = mb_activity(stripe, mb);
    for (int path = 0; path < 2; path++) begin
      mask_fill(2, 1'(path));
      for (int level = 0; level < 4; level++) begin
        longint bits [9];
        int mbs [9];
        string line = "";
        code_frame(2, level);
        for (int c = 0; c < 9; c++) begin
          bits[c] = 0;
          mbs[c] = 0;
        end
        for (int stripe = 0; stripe < 2; stripe++)
          for (int mb = 0; mb < 80; mb++) begin
            int c = rate_class(activity[stripe][mb], 1);
            bits[c] += mb_bits[stripe][mb];
            mbs[c]++;
          end
        for (int c = 0; c < 9; c++) begin
          if (pooled) begin
            cost_bits[path][level][c] += bits[c];
            cost_mbs[path][level][c] += mbs[c];
          end
          if (mbs[c] >= CLASS_MBS_MIN) begin
            int average = int'((bits[c] + 8 * mbs[c]) / (16 * mbs[c]));
            if (average > cost_worst[path][level][c])
              cost_worst[path][level][c] = average;
            line = {line, $sformatf(" %0d:%0d/%0d", c, average, mbs[c])};
          end
        end
        $display("picture %s, %s level %0d:%s", name, path ? "predictive" : "transform", level, line);
      end
    end
  endtask

  // Uniform grain of amplitude A on a flat picture, half of it on chroma
  function automatic void fill_grain_flat(int stripes, int amplitude, int unsigned seed);
    noise_seed(seed);
    for (int line = 0; line < 8 * stripes; line++)
      for (int column = 0; column < WIDTH; column++)
        put_pixel(line, column, 128 + noise_range(-amplitude, amplitude),
                  128 + noise_range(-amplitude / 2, amplitude / 2), 128 + noise_range(-amplitude / 2, amplitude / 2));
  endfunction

  task automatic calibrate();
    picture_t kinds[7] = '{PICTURE_FLAT, PICTURE_GRADIENT, PICTURE_NOISE, PICTURE_EDGES, PICTURE_CHECKER, PICTURE_TISSUE, PICTURE_UP_RIGHT};
    int amplitudes[] = '{2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 19, 23, 27, 32, 38, 45, 54, 64, 76, 91, 108, 128};
    foreach (kinds[k]) begin
      if (kinds[k] == PICTURE_TISSUE)
        fill_picture(kinds[k], 2, 11);
      else
        fill_mixed(2, 5 + k);
      if (k > 0)
        fill_region(kinds[k], 0, 8, 0, 640, 3 + k);
      calibrate_picture(kinds[k].name(), 1'b1);
    end

    // Grain puts random detail at every activity, which the kinds above leave
    // between classes 2 and 6, and costs the most of any content there.
    foreach (amplitudes[a]) begin
      fill_grain_flat(2, amplitudes[a], 40 + a);
      calibrate_picture($sformatf("grain %0d", amplitudes[a]), 1'b0);
    end

    for (int path = 1; path >= 0; path--) begin
      $display("%s, picture kinds", path ? "predictive" : "transform");
      for (int level = 0; level < 4; level++) begin
        string line = "";
        for (int c = 0; c < 9; c++)
          line = {line, $sformatf(" %4d/%0d", cost_mbs[path][level][c] == 0 ? -1 : int'((cost_bits[path][level][c] + 8 * cost_mbs[path][level][c]) / (16 * cost_mbs[path][level][c])), cost_mbs[path][level][c])};
        $display("  level %0d:%s", level, line);
      end
    end

    // Each row made non-decreasing over the classes, empty classes from the one below
    for (int path = 1; path >= 0; path--)
      for (int level = 0; level < 4; level++) begin
        string line = "";
        int cost = 0;
        for (int c = 0; c < 9; c++) begin
          if (cost_mbs[path][level][c] != 0) begin
            int average = int'((cost_bits[path][level][c] + 8 * cost_mbs[path][level][c]) / (16 * cost_mbs[path][level][c]));
            if (average > cost) cost = average;
          end
          if (cost_worst[path][level][c] > cost)
            cost = cost_worst[path][level][c];
          line = {line, $sformatf(" %0d", cost)};
        end
        $display("table %s level %0d:%s", path ? "C_p" : "C_t", level, line);
      end
  endtask

  // ERROR ON THE TEST PICTURES
  localparam longint EXCESS_ALLOWED = 12288;    // term (b) of RATE_TARGET

  int error_count;
  real group_sum;
  real group_square;
  real group_worst;
  real stripe_sum;
  real stripe_worst;
  longint excess_worst;
  int stripes_seen;

  function automatic void measure_frame(string name, int stripes);
    for (int level = 0; level < 4; level++) begin
      code_frame(stripes, level);
      for (int stripe = 0; stripe < stripes; stripe++) begin
        int sums[10][2];
        bit stripe_mask[80];
        longint actual_total = 0;
        longint estimate_total = 0;
        rate_measure(stripe, sums);
        rate_stripe_mask(stripe, stripe_mask);
        for (int group = 0; group < 10; group++) begin
          longint actual = 0;
          longint estimate = rate_estimate(sums, stripe_mask, group, level);
          real error;
          for (int mb = 8 * group; mb < 8 * group + 8; mb++)
            actual += mb_bits[stripe][mb];
          actual_total += actual;
          estimate_total += estimate;
          error = real'(estimate - actual) / real'(actual);
          group_sum += error;
          group_square += error * error;
          if (error < 0 && -error > group_worst) group_worst = -error;
          if (error > 0 && error > group_worst) group_worst = error;
          error_count++;
          if (actual_total - estimate_total > excess_worst)
            excess_worst = actual_total - estimate_total;
        end
        begin
          real error = real'(estimate_total - actual_total) / real'(actual_total);
          stripe_sum += error;
          if ((error < 0 ? -error : error) > stripe_worst) stripe_worst = error < 0 ? -error : error;
          stripes_seen++;
          $display("%s stripe %0d level %0d: estimate %0d, actual %0d bits (%+0.1f%%)", name, stripe, level, estimate_total, actual_total, 100.0 * error);
        end
      end
    end
  endfunction

  task automatic errors();
    fill_mixed(3, 21);
    mask_random(3, 50, 22);
    measure_frame("mixed", 3);
    fill_picture(PICTURE_TISSUE, 3, 23);
    mask_center(3, 24);
    measure_frame("tissue", 3);
    fill_mixed(2, 25);
    mask_random(2, 50, 26);
    fill_region(PICTURE_NOISE, 0, 8, 0, WIDTH, 27);
    measure_frame("noise and mixed", 2);
    fill_region(PICTURE_NOISE, 0, 8, 0, WIDTH, 28);
    fill_region(PICTURE_FLAT, 8, 8, 0, WIDTH, 29);
    fill_region(PICTURE_GRADIENT, 16, 16, 0, WIDTH, 30);
    mask_stripe_ends(4, 31);
    measure_frame("stripe kinds", 4);
    fill_picture(PICTURE_GRADIENT, 3, 32);
    mask_alternating(3, 1);
    measure_frame("gradient", 3);
    fill_picture(PICTURE_EDGES, 3, 33);
    mask_frame_edges(3);
    measure_frame("edges", 3);
    fill_picture(PICTURE_UP_RIGHT, 3, 34);
    mask_adjacent(3);
    measure_frame("up-right", 3);
    for (int stripe = 0; stripe < 4; stripe++)
      fill_grain(stripe, 16 + 11 * stripe, 1.3 * stripe, 35 + stripe);
    mask_band(4, 36);
    measure_frame("grain", 4);
    $display("groups: %0d, mean error %+0.1f%%, deviation %0.1f%%, worst %0.1f%%", error_count, 100.0 * group_sum / error_count,
             100.0 * $sqrt(group_square / error_count - (group_sum / error_count) ** 2), 100.0 * group_worst);
    $display("stripes: %0d, mean error %+0.1f%%, worst %0.1f%%", stripes_seen, 100.0 * stripe_sum / stripes_seen, 100.0 * stripe_worst);
    $display("largest running excess of actual over estimated bits at a group boundary: %0d", excess_worst);
    if (excess_worst > EXCESS_ALLOWED)
      $error("the running excess %0d exceeds the %0d bits that RATE_TARGET leaves for it", excess_worst, EXCESS_ALLOWED);
  endtask

  initial begin
    if ($test$plusargs("calibrate"))
      calibrate();
    else
      errors();
    $finish;
  end

endmodule
