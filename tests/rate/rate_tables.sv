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
  localparam int UNSEEN_LINES_PREDICT = 2;     // lines 7 and 0 of 8
  localparam int UNSEEN_LINES_TRANSFORM = 0;   // the quantizer leaves line 7 little cost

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

    // Each row made non-decreasing over the classes, empty classes from the one below.
    // The activity of lines 0 to 6 sets the class, and on the predictive path the
    // lines that it does not see are then taken at the row's last entry, the
    // costliest class: line 7, and line 0, which is predicted from line 7 of the
    // stripe before.
    for (int path = 1; path >= 0; path--)
      for (int level = 0; level < 4; level++) begin
        string line = "";
        string seen_line = "";
        int cost = 0;
        int seen [9];
        int unseen = path ? UNSEEN_LINES_PREDICT : UNSEEN_LINES_TRANSFORM;
        for (int c = 0; c < 9; c++) begin
          if (cost_mbs[path][level][c] != 0) begin
            int average = int'((cost_bits[path][level][c] + 8 * cost_mbs[path][level][c]) / (16 * cost_mbs[path][level][c]));
            if (average > cost) cost = average;
          end
          if (cost_worst[path][level][c] > cost)
            cost = cost_worst[path][level][c];
          seen[c] = cost;
          seen_line = {seen_line, $sformatf(" %0d", cost)};
        end
        for (int c = 0; c < 9; c++)
          line = {line, $sformatf(" %0d", ((8 - unseen) * seen[c] + unseen * seen[8] + 7) / 8)};
        $display("class costs %s level %0d:%s", path ? "C_p" : "C_t", level, seen_line);
        $display("table %s level %0d:%s", path ? "C_p" : "C_t", level, line);
      end
  endtask

  // ERROR ON THE TEST PICTURES
  longint excess_allowed = 12288;    // term (b) of RATE_TARGET, +excess_allowed=N to change
  int first_factor = 16;             // q of each picture's first stripe, +first_factor=N to change

  typedef struct {
    longint bits;
    string picture;
    int stripe;                      // -1 until a stripe is seen
    int level;
  } worst_t;

  typedef struct {
    int groups;
    real group_sum;
    real group_square;
    real group_worst;
    int stripes;
    real stripe_sum;
    real stripe_worst;
    worst_t excess;
    worst_t peak;
  } error_figures_t;

  function automatic error_figures_t empty_figures();
    error_figures_t figures;
    figures.excess.stripe = -1;
    figures.peak.stripe = -1;
    return figures;
  endfunction

  error_figures_t overall = empty_figures();
  error_figures_t first_stripes = empty_figures();
  error_figures_t later_stripes = empty_figures();

  function automatic void add_group(ref error_figures_t figures, input real error);
    figures.groups++;
    figures.group_sum += error;
    figures.group_square += error * error;
    if ((error < 0 ? -error : error) > figures.group_worst)
      figures.group_worst = error < 0 ? -error : error;
  endfunction

  function automatic void add_stripe(ref error_figures_t figures, input real error);
    figures.stripes++;
    figures.stripe_sum += error;
    if ((error < 0 ? -error : error) > figures.stripe_worst)
      figures.stripe_worst = error < 0 ? -error : error;
  endfunction

  function automatic void add_worst(ref worst_t worst, input longint bits, input string name, input int stripe, input int level);
    if (worst.stripe < 0 || bits > worst.bits)
      worst = '{bits, name, stripe, level};
  endfunction

  function automatic string group_line(error_figures_t figures);
    real mean = figures.group_sum / figures.groups;
    return $sformatf("groups: %0d, mean error %+0.1f%%, deviation %0.1f%%, worst %0.1f%%", figures.groups, 100.0 * mean,
                     100.0 * $sqrt(figures.group_square / figures.groups - mean ** 2), 100.0 * figures.group_worst);
  endfunction

  function automatic string stripe_line(error_figures_t figures);
    return $sformatf("stripes: %0d, mean error %+0.1f%%, worst %0.1f%%", figures.stripes, 100.0 * figures.stripe_sum / figures.stripes,
                     100.0 * figures.stripe_worst);
  endfunction

  function automatic string worst_place(worst_t worst, bit named);
    return $sformatf("%s stripe %0d level %0d", named ? {worst.picture, ","} : "at", worst.stripe, worst.level);
  endfunction

  // A group's estimate at q = 16, divided by 16
  function automatic longint group_units(int sums[10][2], bit stripe_mask[80], int group, int level);
    int masked = 0;
    for (int mb = 8 * group; mb < 8 * group + 8; mb++)
      masked += stripe_mask[mb];
    return masked * rate_cost_predict[level][rate_class(sums[group][1], masked)]
           + (8 - masked) * rate_cost_transform[level][rate_class(sums[group][0], 8 - masked)];
  endfunction

  // The controller's feedback with the rise of RBUF over stripe k-1 taken
  // as the stripe's real bits minus RATE_DRAIN, since this run codes each
  // level alone and keeps no RBUF level.
  function automatic int next_factor(longint actual, longint units, int factor);
    longint observed = 0;
    if (actual > rate_drain)
      observed = (actual + units - 1) / units;
    if (observed > 127)
      observed = 127;
    if (factor - 1 > observed)
      observed = factor - 1;
    return observed < 16 ? 16 : int'(observed);
  endfunction

  function automatic void measure_frame(string name, int stripes);
    error_figures_t picture = empty_figures();
    longint drain = rate_drain / 10;
    for (int level = 0; level < 4; level++) begin
      longint actual_of [$];
      longint units_of [$];
      int factor = first_factor;
      code_frame(stripes, level);
      for (int stripe = 0; stripe < stripes; stripe++) begin
        int sums[10][2];
        bit stripe_mask[80];
        longint actual_total = 0;
        longint estimate_total = 0;
        longint units_total = 0;
        longint real_peak = 0;
        longint estimate_peak = 0;
        longint real_low = 0;
        longint estimate_low = 0;
        longint real_rise = 0;
        longint estimate_rise = 0;
        longint real_level;
        longint estimate_level;
        real error;
        if (stripe == 1)
          factor = next_factor(0, 1, factor);
        else if (stripe >= 2)
          factor = next_factor(actual_of[stripe - 2], units_of[stripe - 2], factor);
        rate_measure(stripe, sums);
        rate_stripe_mask(stripe, stripe_mask);
        for (int group = 0; group < 10; group++) begin
          longint actual = 0;
          longint units = group_units(sums, stripe_mask, group, level);
          longint estimate = factor * units;
          for (int mb = 8 * group; mb < 8 * group + 8; mb++)
            actual += mb_bits[stripe][mb];
          actual_total += actual;
          estimate_total += estimate;
          units_total += units;
          error = real'(estimate - actual) / real'(actual);
          add_group(picture, error);
          add_group(overall, error);
          add_worst(picture.excess, actual_total - estimate_total, name, stripe, level);
          add_worst(overall.excess, actual_total - estimate_total, name, stripe, level);
          if (stripe < 2)
            add_worst(first_stripes.excess, actual_total - estimate_total, name, stripe, level);
          else
            add_worst(later_stripes.excess, actual_total - estimate_total, name, stripe, level);

          // Peaks and rises over the drain, real and estimated. The real
          // level peaks at F plus the real peak, or at the real rise where
          // RBUF ran empty, while the rule bounds the estimated ones.
          real_level = actual_total - drain * (group + 1);
          estimate_level = estimate_total - drain * (group + 1);
          if (group == 0 || real_level > real_peak)
            real_peak = real_level;
          if (group == 0 || estimate_level > estimate_peak)
            estimate_peak = estimate_level;
          if (group == 0 || real_level - real_low > real_rise)
            real_rise = real_level - real_low;
          if (group == 0 || estimate_level - estimate_low > estimate_rise)
            estimate_rise = estimate_level - estimate_low;
          if (real_level < real_low)
            real_low = real_level;
          if (estimate_level < estimate_low)
            estimate_low = estimate_level;
        end
        if (real_rise - estimate_rise > real_peak - estimate_peak) begin
          real_peak = real_rise;
          estimate_peak = estimate_rise;
        end
        actual_of.push_back(actual_total);
        units_of.push_back(units_total);
        error = real'(estimate_total - actual_total) / real'(actual_total);
        add_stripe(picture, error);
        add_stripe(overall, error);
        add_worst(picture.peak, real_peak - estimate_peak, name, stripe, level);
        add_worst(overall.peak, real_peak - estimate_peak, name, stripe, level);
        if (stripe < 2)
          add_worst(first_stripes.peak, real_peak - estimate_peak, name, stripe, level);
        else
          add_worst(later_stripes.peak, real_peak - estimate_peak, name, stripe, level);
        $display("%s stripe %0d level %0d: estimate %0d, actual %0d bits (%+0.1f%%), q %0d", name, stripe, level, estimate_total,
                 actual_total, 100.0 * error, factor);
      end
    end
    $display("%s %s", name, group_line(picture));
    $display("%s %s", name, stripe_line(picture));
    $display("%s largest running excess: %0d bits %s", name, picture.excess.bits, worst_place(picture.excess, 1'b0));
    $display("%s largest excess of the real level over the rule's bound: %0d bits %s", name, picture.peak.bits, worst_place(picture.peak, 1'b0));
  endfunction

  task automatic errors();
    int last_line_amplitudes[] = '{12, 24, 48};
    void'($value$plusargs("excess_allowed=%d", excess_allowed));
    void'($value$plusargs("first_factor=%d", first_factor));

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

    // Detail that the activity measure does not see, on each path
    foreach (last_line_amplitudes[a]) begin
      for (int stripe = 0; stripe < 4; stripe++)
        fill_grain_line7(stripe, last_line_amplitudes[a], 1.3 * stripe, 61 + 4 * a + stripe);
      mask_fill(4, 1'b1);
      measure_frame($sformatf("line 7 grain %0d predictive", last_line_amplitudes[a]), 4);
      mask_fill(4, 1'b0);
      measure_frame($sformatf("line 7 grain %0d transform", last_line_amplitudes[a]), 4);
    end
    fill_flat_lines(4, 128, 51);
    mask_fill(4, 1'b1);
    measure_frame("flat lines predictive", 4);
    mask_fill(4, 1'b0);
    measure_frame("flat lines transform", 4);

    $display(group_line(overall));
    $display(stripe_line(overall));
    $display("largest running excess of actual over estimated bits at a group boundary: %0d, %s", overall.excess.bits,
             worst_place(overall.excess, 1'b1));
    $display("first and second stripes, largest running excess: %0d, %s", first_stripes.excess.bits, worst_place(first_stripes.excess, 1'b1));
    $display("third stripe on, largest running excess: %0d, %s", later_stripes.excess.bits, worst_place(later_stripes.excess, 1'b1));
    $display("excess of the real level over the rule's bound, all stripes: %0d, %s", overall.peak.bits, worst_place(overall.peak, 1'b1));
    $display("excess of the real level over the rule's bound, first and second stripes: %0d, %s", first_stripes.peak.bits, worst_place(first_stripes.peak, 1'b1));
    $display("excess of the real level over the rule's bound, third stripe on: %0d, %s", later_stripes.peak.bits, worst_place(later_stripes.peak, 1'b1));
    if (overall.stripes == 0 || later_stripes.excess.stripe < 0)
      $error("the error run measured no stripe from the third on");
    if (overall.peak.bits > excess_allowed)
      $error("the excess %0d of the real level over the rule's bound exceeds the %0d bits allowed for it", overall.peak.bits, excess_allowed);
    else
      $display("allowed: %0d bits", excess_allowed);
  endtask

  initial begin
    if ($test$plusargs("calibrate"))
      calibrate();
    else
      errors();
    $finish;
  end

endmodule
