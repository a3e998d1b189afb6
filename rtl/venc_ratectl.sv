// Rate controller: NEAR and scale of each stripe from the RBUF level and the stripe's estimated bits.
module venc_ratectl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // INTAKE
  input  logic        measure_done,
  input  logic        stripe_first,
  output logic [3:0]  measure_group,
  input  logic [18:0] measure_masked,
  input  logic [18:0] measure_unmasked,
  input  logic [79:0] mask_bits,

  // RATE BUFFER
  input  logic [9:0]  rbuf_level,

  // LINE STORE
  input  logic        stripe_start,
  output logic        rate_ready,
  output logic [1:0]  tag_near,
  output logic [7:0]  tag_scale,
  output logic [9:0]  tag_level,

  // CONFIGURATION
  input  logic [1:0]  cfg_near_base,
  input  logic [7:0]  cfg_scale_base,
  input  logic        cfg_force_near,
  input  logic        cfg_force_scale,
  input  logic [19:0] cfg_rate_drain,
  input  logic [19:0] cfg_rate_target,
  input  logic [7:0]  cfg_scale_step,

  output logic        active
);

  // COST TABLES
  // 1/16 bit per sample, by level 0 to 3 and activity class 0 to 8, with the predictive path's lines that
  // the activity does not see at the costliest class
  function automatic logic [7:0] cost_predict(input logic [2:0] level, input logic [3:0] class_index);
    logic [8:0][7:0] row;
    case (level)
      3'd0:    row = {8'd142, 8'd142, 8'd134, 8'd124, 8'd112, 8'd99, 8'd88, 8'd71, 8'd52};
      3'd1:    row = {8'd117, 8'd117, 8'd108, 8'd98, 8'd86, 8'd74, 8'd63, 8'd49, 8'd46};
      3'd2:    row = {8'd103, 8'd103, 8'd96, 8'd86, 8'd74, 8'd62, 8'd52, 8'd42, 8'd42};
      default: row = {8'd95, 8'd95, 8'd89, 8'd77, 8'd65, 8'd54, 8'd46, 8'd39, 8'd39};
    endcase
    return row[class_index];
  endfunction

  function automatic logic [7:0] cost_transform(input logic [2:0] level, input logic [3:0] class_index);
    logic [8:0][7:0] row;
    case (level)
      3'd0:    row = {8'd49, 8'd49, 8'd40, 8'd33, 8'd31, 8'd8, 8'd8, 8'd6, 8'd3};
      3'd1:    row = {8'd39, 8'd39, 8'd30, 8'd26, 8'd24, 8'd6, 8'd6, 8'd5, 8'd2};
      3'd2:    row = {8'd32, 8'd32, 8'd23, 8'd23, 8'd21, 8'd5, 8'd5, 8'd4, 8'd2};
      default: row = {8'd27, 8'd27, 8'd20, 8'd20, 8'd18, 8'd5, 8'd5, 8'd4, 8'd2};
    endcase
    return row[class_index];
  endfunction

  // Thresholds 1, 2, 4 ... 128 times the sample count of 224 per MB
  function automatic logic [3:0] activity_class(input logic [18:0] sum, input logic [3:0] mbs);
    logic [10:0] count;
    logic [3:0]  result;
    count = {mbs, 7'd0} + {1'b0, mbs, 6'd0} + {2'b00, mbs, 5'd0};
    result = '0;
    for (int k = 0; k < 8; k++) begin
      result = result + 4'({8'd0, count} << k <= sum);
    end
    return result;
  endfunction

  // ROOT GATE REQUEST
  // The decision keeps sampling the RBUF level until the line store takes it, so the
  // gate stays open from the end of the measure until MB 0 of the stripe starts.
  logic dividing_q;
  logic issuing_q;
  logic [3:0] stage_valid_q;
  logic store_q;
  logic limits_ready_q;

  logic feedback_busy_q;

  assign active = measure_done | stripe_start | dividing_q | issuing_q | (|stage_valid_q) | store_q | limits_ready_q
                | feedback_busy_q;

  // FEEDBACK FACTOR OF THE STRIPE
  // In sixteenths, taken at the measure and held through the sequence. A frame starts at the tables' own.
  logic [6:0] factor_q;
  logic [6:0] stripe_factor_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_factor_q <= 7'd16;
    end else if (measure_done) begin
      stripe_factor_q <= stripe_first ? 7'd16 : factor_q;
    end
  end

  // DRAIN PER GROUP
  // RATE_DRAIN / 10, four quotient bits per cycle from the top
  logic [2:0]  digit_q;
  logic [19:0] dividend_q;
  logic [3:0]  remainder_q;
  logic [19:0] quotient_q;
  logic [7:0]  partial;
  logic [3:0]  digit;
  logic [7:0]  partial_left;

  always_comb begin
    partial = {remainder_q, dividend_q[19:16]};
    digit = '0;
    partial_left = partial;
    for (int k = 3; k >= 0; k--) begin
      if (partial_left >= 8'(10 << k)) begin
        partial_left = partial_left - 8'(10 << k);
        digit[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing_q <= 1'b0;
      digit_q <= '0;
      dividend_q <= '0;
      remainder_q <= '0;
      quotient_q <= '0;
    end else if (measure_done) begin
      dividing_q <= 1'b1;
      digit_q <= '0;
      dividend_q <= cfg_rate_drain;
      remainder_q <= '0;
    end else if (dividing_q) begin
      dividing_q <= (digit_q != 3'd4);
      digit_q <= digit_q + 3'd1;
      dividend_q <= {dividend_q[15:0], 4'd0};
      remainder_q <= partial_left[3:0];
      quotient_q <= {quotient_q[15:0], digit};
    end
  end

  // GROUP STEPS
  // Levels 0 to 3, and within each the groups 0 to 9, one group per cycle. Level 4 is
  // taken where none of them fits, so it needs no limit. The first step is issued three
  // cycles before the drain is known, which it needs in stage 3.
  logic [2:0] level_q;
  logic [3:0] group_q;
  logic       last_step;

  assign last_step = (level_q == 3'd3) & (group_q == 4'd9);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing_q <= 1'b0;
      level_q <= '0;
      group_q <= '0;
    end else if (dividing_q & (digit_q == 3'd1)) begin
      issuing_q <= 1'b1;
      level_q <= '0;
      group_q <= '0;
    end else if (issuing_q) begin
      issuing_q <= ~last_step;
      level_q <= (group_q == 4'd9) ? level_q + 3'd1 : level_q;
      group_q <= (group_q == 4'd9) ? 4'd0 : group_q + 4'd1;
    end
  end

  assign measure_group = group_q;

  // STAGE 0: GROUP FROM THE INTAKE
  // The sums and mask bits come from the intake, at the far end of the die, so they are registered first.
  logic [18:0] stage0_masked_q;
  logic [18:0] stage0_unmasked_q;
  logic [7:0]  stage0_bits_q;
  logic [2:0]  stage0_level_q;
  logic        stage0_first_q;
  logic        stage0_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q[0] <= 1'b0;
      stage0_masked_q <= '0;
      stage0_unmasked_q <= '0;
      stage0_bits_q <= '0;
      stage0_level_q <= '0;
      stage0_first_q <= 1'b0;
      stage0_last_q <= 1'b0;
    end else begin
      stage_valid_q[0] <= issuing_q;
      if (issuing_q) begin
        stage0_masked_q <= measure_masked;
        stage0_unmasked_q <= measure_unmasked;
        stage0_bits_q <= mask_bits[8 * group_q +: 8];
        stage0_level_q <= level_q;
        stage0_first_q <= (group_q == 4'd0);
        stage0_last_q <= (group_q == 4'd9);
      end
    end
  end

  // STAGE 1: MB COUNTS AND CLASSES
  logic [3:0] masked_mbs;
  logic [2:0] stage1_level_q;
  logic       stage1_first_q;
  logic       stage1_last_q;
  logic [3:0] stage1_masked_q;
  logic [3:0] stage1_class_p_q;
  logic [3:0] stage1_class_t_q;

  always_comb begin
    masked_mbs = '0;
    for (int i = 0; i < 8; i++) begin
      masked_mbs = masked_mbs + 4'(stage0_bits_q[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q[1] <= 1'b0;
      stage1_level_q <= '0;
      stage1_first_q <= 1'b0;
      stage1_last_q <= 1'b0;
      stage1_masked_q <= '0;
      stage1_class_p_q <= '0;
      stage1_class_t_q <= '0;
    end else begin
      stage_valid_q[1] <= stage_valid_q[0];
      if (stage_valid_q[0]) begin
        stage1_level_q <= stage0_level_q;
        stage1_first_q <= stage0_first_q;
        stage1_last_q <= stage0_last_q;
        stage1_masked_q <= masked_mbs;
        stage1_class_p_q <= activity_class(stage0_masked_q, masked_mbs);
        stage1_class_t_q <= activity_class(stage0_unmasked_q, 4'd8 - masked_mbs);
      end
    end
  end

  // STAGE 2: ESTIMATE
  logic [11:0] predict_bits;
  logic [11:0] transform_bits;
  logic [2:0]  stage2_level_q;
  logic        stage2_first_q;
  logic        stage2_last_q;
  logic [18:0] stage2_estimate_q;
  logic [11:0] stage2_units_q;
  logic [11:0] group_units;

  assign predict_bits = 12'(stage1_masked_q) * 12'(cost_predict(stage1_level_q, stage1_class_p_q));
  assign transform_bits = 12'(4'd8 - stage1_masked_q) * 12'(cost_transform(stage1_level_q, stage1_class_t_q));
  assign group_units = predict_bits + transform_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q[2] <= 1'b0;
      stage2_level_q <= '0;
      stage2_first_q <= 1'b0;
      stage2_last_q <= 1'b0;
      stage2_estimate_q <= '0;
      stage2_units_q <= '0;
    end else begin
      stage_valid_q[2] <= stage_valid_q[1];
      if (stage_valid_q[1]) begin
        stage2_level_q <= stage1_level_q;
        stage2_first_q <= stage1_first_q;
        stage2_last_q <= stage1_last_q;
        stage2_estimate_q <= 19'(group_units) * 19'(stripe_factor_q);
        stage2_units_q <= group_units;
      end
    end
  end

  // STAGE 3: RUNNING EXCESS
  logic signed [21:0] total_q;
  logic signed [21:0] total_next;
  logic [2:0]         stage3_level_q;
  logic               stage3_first_q;
  logic               stage3_last_q;

  logic [13:0]        units_total_q;

  assign total_next = (stage2_first_q ? 22'sd0 : total_q) + $signed({3'd0, stage2_estimate_q}) - $signed({2'd0, quotient_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q[3] <= 1'b0;
      stage3_level_q <= '0;
      stage3_first_q <= 1'b0;
      stage3_last_q <= 1'b0;
      total_q <= '0;
      units_total_q <= '0;
    end else begin
      stage_valid_q[3] <= stage_valid_q[2];
      if (stage_valid_q[2]) begin
        stage3_level_q <= stage2_level_q;
        stage3_first_q <= stage2_first_q;
        stage3_last_q <= stage2_last_q;
        total_q <= total_next;
        units_total_q <= (stage2_first_q ? 14'd0 : units_total_q) + 14'(stage2_units_q);
      end
    end
  end

  // STAGE 4: PEAK AND RISE
  // RBUF cannot fall below empty, so the drain of a cheap start is lost to a costly end. The rise is the
  // largest climb of the running excess from its lowest point before, stripe start included.
  logic signed [21:0] peak_q;
  logic signed [21:0] low_q;
  logic signed [22:0] rise_q;
  logic signed [21:0] low_before;
  logic signed [22:0] climb;
  logic [2:0]         stage4_level_q;

  assign low_before = stage3_first_q ? 22'sd0 : low_q;
  assign climb = $signed({total_q[21], total_q}) - $signed({low_before[21], low_before});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_q <= 1'b0;
      stage4_level_q <= '0;
      peak_q <= '0;
      low_q <= '0;
      rise_q <= '0;
    end else begin
      store_q <= stage_valid_q[3] & stage3_last_q;
      if (stage_valid_q[3]) begin
        stage4_level_q <= stage3_level_q;
        peak_q <= (stage3_first_q || (total_q > peak_q)) ? total_q : peak_q;
        low_q <= (total_q < low_before) ? total_q : low_before;
        rise_q <= (stage3_first_q || (climb > rise_q)) ? climb : rise_q;
      end
    end
  end

  // STRIPE ESTIMATE PER LEVEL
  // Without the factor, for the feedback of the stripe after the decision
  logic [13:0] level_units [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        level_units[i] <= '0;
      end
    end else if (stage_valid_q[3] && stage3_last_q) begin
      for (int i = 0; i < 4; i++) begin
        if (stage3_level_q == 3'(i)) begin
          level_units[i] <= units_total_q;
        end
      end
    end
  end

  // LIMIT ON THE LEVEL IN WORDS
  // A level fits when 64 x level + peak <= RATE_TARGET, that is level <= floor((RATE_TARGET - peak) / 64),
  // and its rise stays within RATE_TARGET.
  logic signed [22:0] room;
  logic signed [16:0] room_words;
  logic               rise_fits;
  logic signed [10:0] limit [4];

  assign room = $signed({3'd0, cfg_rate_target}) - peak_q;
  assign room_words = 17'(room >>> 6);
  assign rise_fits = rise_q <= $signed({3'd0, cfg_rate_target});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        limit[i] <= '0;
      end
    end else if (store_q) begin
      for (int i = 0; i < 4; i++) begin
        if (stage4_level_q == 3'(i)) begin
          limit[i] <= (room_words < 0 || !rise_fits) ? -11'sd1 : (room_words > 17'sd1023) ? 11'sd1023 : 11'(room_words);
        end
      end
    end
  end

  // The limits are complete one cycle before rate_ready rises, so that the first decision cycle
  // already finds a level compared with all four.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limits_ready_q <= 1'b0;
      rate_ready <= 1'b0;
    end else if (stripe_start || (store_q && stage4_level_q == 3'd3) || (limits_ready_q && !rate_ready)) begin
      limits_ready_q <= ~stripe_start;
      rate_ready <= ~stripe_start & limits_ready_q;
    end
  end

  // DECISION
  // The level is compared with the limits in every cycle while the decision is ready, and the line store
  // takes the result in the cycle that starts MB 0. The register keeps the RBUF level off the path into the
  // line store's tag, which crosses the die.
  logic signed [11:0] level_signed;
  logic [2:0]         chosen;
  logic [2:0]         chosen_q;
  logic [9:0]         decision_level_q;
  logic [2:0]         near_sum;
  logic [9:0]         scale_increment;
  logic [10:0]        scale_sum;
  logic [1:0]         near_ruled;
  logic [7:0]         scale_ruled;
  logic [7:0]         scale_chosen;

  assign level_signed = $signed({2'd0, rbuf_level});

  always_comb begin
    chosen = 3'd4;
    for (int i = 3; i >= 0; i--) begin
      if (level_signed <= 12'(limit[i])) begin
        chosen = 3'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chosen_q <= 3'd4;
      decision_level_q <= '0;
    end else if (limits_ready_q) begin
      chosen_q <= chosen;
      decision_level_q <= rbuf_level;
    end
  end

  // The line store takes the tag in the decision cycle and starts the stripe one cycle later, when the
  // registers above have already been loaded again. The feedback takes the level and the choice one cycle
  // older, which are those of the tag and of the stripe's header.
  logic [2:0]         taken_chosen_q;
  logic [9:0]         taken_level_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken_chosen_q <= 3'd4;
      taken_level_q <= '0;
    end else if (limits_ready_q) begin
      taken_chosen_q <= chosen_q;
      taken_level_q <= decision_level_q;
    end
  end

  always_comb begin
    case (chosen_q)
      3'd1: scale_increment = {2'd0, cfg_scale_step};
      3'd2: scale_increment = {1'd0, cfg_scale_step, 1'd0};
      3'd3: scale_increment = {2'd0, cfg_scale_step} + {1'd0, cfg_scale_step, 1'd0};
      3'd4: scale_increment = {cfg_scale_step, 2'd0};
      default: scale_increment = '0;
    endcase
  end

  assign near_sum = {1'b0, cfg_near_base} + chosen_q;
  assign near_ruled = (near_sum > 3'd3) ? 2'd3 : near_sum[1:0];
  assign scale_sum = {3'd0, cfg_scale_base} + {1'd0, scale_increment};
  assign scale_ruled = (scale_sum > 11'd255) ? 8'd255 : scale_sum[7:0];

  assign tag_near = cfg_force_near ? cfg_near_base : near_ruled;
  assign scale_chosen = cfg_force_scale ? cfg_scale_base : scale_ruled;
  assign tag_scale = (scale_chosen == 8'd0) ? 8'd1 : scale_chosen;
  assign tag_level = decision_level_q;

  // FEEDBACK
  // Where the RBUF level rose since the decision before, the stripe before wrote R = 64 x rise + RATE_DRAIN
  // bits, and the next factor is at least ceil(R / U) of that stripe. A level that did not rise says
  // nothing, since RBUF may have run empty. A divider with one quotient bit per cycle finishes long before
  // the next measure.
  logic [9:0]         feedback_level_q;
  logic [13:0]        feedback_units_q;
  logic [13:0]        chosen_units;
  logic [20:0]        feedback_bits;
  logic               level_rose;
  logic [6:0]         factor_floor;
  logic [20:0]        remainder_bits_q;
  logic [20:0]        divisor_q;
  logic [6:0]         observed_q;
  logic [2:0]         feedback_step_q;
  logic [6:0]         observed;

  assign chosen_units = level_units[(taken_chosen_q > 3'd3) ? 2'd3 : taken_chosen_q[1:0]];
  assign level_rose = taken_level_q > feedback_level_q;
  assign feedback_bits = {5'd0, taken_level_q - feedback_level_q, 6'd0} + {1'b0, cfg_rate_drain};
  assign factor_floor = (stripe_factor_q > 7'd16) ? stripe_factor_q - 7'd1 : 7'd16;
  assign observed = ((remainder_bits_q != '0) && (observed_q != 7'd127)) ? observed_q + 7'd1 : observed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feedback_busy_q <= 1'b0;
      feedback_step_q <= '0;
      feedback_level_q <= '0;
      feedback_units_q <= '0;
      remainder_bits_q <= '0;
      divisor_q <= '0;
      observed_q <= '0;
      factor_q <= 7'd16;
    end else if (stripe_start) begin
      feedback_level_q <= taken_level_q;
      feedback_units_q <= chosen_units;
      feedback_step_q <= '0;
      divisor_q <= {1'b0, feedback_units_q, 6'd0};
      observed_q <= '0;
      if (stripe_first || !level_rose) begin
        feedback_busy_q <= 1'b0;
        factor_q <= factor_floor;
      end else if (feedback_bits >= {feedback_units_q, 7'd0}) begin
        feedback_busy_q <= 1'b0;
        factor_q <= 7'd127;
      end else begin
        feedback_busy_q <= 1'b1;
        remainder_bits_q <= feedback_bits;
      end
    end else if (feedback_busy_q) begin
      feedback_step_q <= feedback_step_q + 3'd1;
      if (feedback_step_q == 3'd7) begin
        feedback_busy_q <= 1'b0;
        factor_q <= (observed > factor_floor) ? observed : factor_floor;
      end else begin
        if (remainder_bits_q >= divisor_q) begin
          remainder_bits_q <= remainder_bits_q - divisor_q;
          observed_q <= {observed_q[5:0], 1'b1};
        end else begin
          observed_q <= {observed_q[5:0], 1'b0};
        end
        divisor_q <= {1'b0, divisor_q[20:1]};
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) measure_done |-> !limits_ready_q && !dividing_q && !issuing_q)
    else $error("venc_ratectl: a stripe's measure ends before the previous decision was used");

endmodule
