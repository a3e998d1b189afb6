// Context, prediction, reconstruction loop and statistics of the predictive path.
module venc_predict_code (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,

  // SAMPLES WITH NEIGHBOURS
  input  logic        f1_valid,
  input  logic [7:0]  f1_index,      // sample within the MB
  input  logic [1:0]  f1_near,
  input  logic [7:0]  f1_ix,
  input  logic [7:0]  f1_a,          // left sample of column 0
  input  logic [7:0]  f1_b,
  input  logic [7:0]  f1_c,
  input  logic [7:0]  f1_d,
  input  logic        f1_loop,       // left sample is the previous reconstruction
  input  logic        f1_flat,       // row above missing, b = c = d = a
  input  logic        f1_restart,
  input  logic        f1_stripe_first,
  input  logic        f1_stripe_last,
  input  logic        f1_frame_last,

  // CTX MEMORY
  output logic        ctx_rd_en,
  output logic [7:0]  ctx_rd_addr,
  input  logic [31:0] ctx_rd_data,
  output logic        ctx_wr_en,
  output logic [7:0]  ctx_wr_addr,
  output logic [31:0] ctx_wr_data,

  // RECONSTRUCTION
  output logic        rx_valid,
  output logic [7:0]  rx_index,
  output logic [7:0]  rx_value,

  // CODER
  output logic        code_valid,
  output logic [7:0]  code_mapped,
  output logic [3:0]  code_k,
  output logic [1:0]  code_near,
  output logic        code_stripe_first,
  output logic        code_stripe_last,
  output logic        code_frame_last,

  output logic        busy
);

  typedef struct packed {
    logic [7:0] index;
    logic [1:0] near;
    logic       stripe_first;
    logic       stripe_last;
    logic       frame_last;
  } sample_tag_t;

  typedef struct packed {
    logic        [12:0] a;
    logic signed [5:0]  b;
    logic signed [7:0]  c;
    logic        [5:0]  n;       // 1 to 32
  } stats_t;

  // STAGE HELPERS
  function automatic logic signed [3:0] quantize_gradient(logic signed [8:0] gradient, logic [1:0] near);
    logic signed [8:0] t1;
    logic signed [8:0] t2;
    logic signed [8:0] t3;
    logic signed [8:0] bound;
    t1 = 9'sd3 + 9'sd3 * $signed({7'd0, near});
    t2 = 9'sd7 + 9'sd5 * $signed({7'd0, near});
    t3 = 9'sd21 + 9'sd7 * $signed({7'd0, near});
    bound = $signed({7'd0, near});
    if (gradient <= -t3) return -4'sd4;
    if (gradient <= -t2) return -4'sd3;
    if (gradient <= -t1) return -4'sd2;
    if (gradient < -bound) return -4'sd1;
    if (gradient <= bound) return 4'sd0;
    if (gradient < t1) return 4'sd1;
    if (gradient < t2) return 4'sd2;
    if (gradient < t3) return 4'sd3;
    return 4'sd4;
  endfunction

  // Residue of a sample modulo the quantization step, by folding digits.
  function automatic logic [2:0] residue(logic [7:0] value, logic [1:0] near);
    logic [3:0] sum3;
    logic [4:0] sum5;
    logic [4:0] sum7;
    logic [3:0] fold3;
    logic [4:0] fold5;
    logic [3:0] fold7;
    sum3 = 4'(value[1:0]) + 4'(value[3:2]) + 4'(value[5:4]) + 4'(value[7:6]);
    fold3 = 4'(sum3[1:0]) + 4'(sum3[3:2]);
    sum5 = 5'(value[3:0]) + 5'(value[7:4]);
    fold5 = 5'(sum5[3:0]) + 5'(sum5[4]);
    sum7 = 5'(value[2:0]) + 5'(value[5:3]) + 5'(value[7:6]);
    fold7 = 4'(sum7[2:0]) + 4'(sum7[4:3]);
    case (near)
      2'd0:    return 3'd0;
      2'd1:    return 3'(fold3 % 4'd3);
      2'd2:    return 3'(fold5 % 5'd5);
      default: return 3'(fold7 % 4'd7);
    endcase
  endfunction

  function automatic logic [7:0] clamp_sample(logic signed [10:0] value);
    if (value < 0) return 8'd0;
    if (value > 255) return 8'd255;
    return value[7:0];
  endfunction

  function automatic stats_t stats_unpack(logic [31:0] word);
    stats_t stats;
    stats.a = word[12:0];
    stats.b = word[18:13];
    stats.c = word[26:19];
    stats.n = 6'(word[31:27]) + 6'd1;
    return stats;
  endfunction

  function automatic logic [31:0] stats_pack(stats_t stats);
    logic [4:0] count;
    count = 5'(stats.n - 6'd1);
    return {count, stats.c, stats.b, stats.a};
  endfunction

  function automatic stats_t stats_initial(logic [1:0] near);
    stats_t stats;
    stats.a = near == 2'd0 ? 13'd4 : 13'd2;
    stats.b = '0;
    stats.c = '0;
    stats.n = 6'd1;
    return stats;
  endfunction

  // CONTEXT STAGE
  logic signed [8:0] gradient_1;
  logic signed [8:0] gradient_2;
  logic signed [3:0] level_1;
  logic signed [3:0] level_2;
  logic              negative;
  logic        [3:0] merged_1;
  logic signed [3:0] merged_2;
  logic        [6:0] context_index;

  assign gradient_1 = $signed({1'b0, f1_d}) - $signed({1'b0, f1_b});
  assign gradient_2 = $signed({1'b0, f1_b}) - $signed({1'b0, f1_c});
  assign level_1 = quantize_gradient(gradient_1, f1_near);
  assign level_2 = quantize_gradient(gradient_2, f1_near);
  assign negative = level_1 < 0 || (level_1 == 0 && level_2 < 0);
  assign merged_1 = negative ? 4'(-level_1) : 4'(level_1);
  assign merged_2 = negative ? -level_2 : level_2;
  assign context_index = 7'(7'd9 * 7'(merged_1) + 7'(signed'(merged_2))) + (f1_index[0] ? 7'd41 : 7'd0);

  logic              f2_valid;
  sample_tag_t       f2_tag;
  logic        [6:0] f2_addr;
  logic              f2_sign;
  logic        [7:0] f2_ix;
  logic        [7:0] f2_a;
  logic        [7:0] f2_b;
  logic        [7:0] f2_c;
  logic              f2_loop;
  logic              f2_flat;
  logic              f2_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else if (advance) begin
      f2_valid <= f1_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_tag <= '0;
      f2_addr <= '0;
      f2_sign <= 1'b0;
      f2_ix <= '0;
      f2_a <= '0;
      f2_b <= '0;
      f2_c <= '0;
      f2_loop <= 1'b0;
      f2_flat <= 1'b0;
      f2_restart <= 1'b0;
    end else if (advance && f1_valid) begin
      f2_tag <= '{f1_index, f1_near, f1_stripe_first, f1_stripe_last, f1_frame_last};
      f2_addr <= context_index;
      f2_sign <= !negative;
      f2_ix <= f1_ix;
      f2_a <= f1_a;
      f2_b <= f1_b;
      f2_c <= f1_c;
      f2_loop <= f1_loop;
      f2_flat <= f1_flat;
      f2_restart <= f1_restart;
    end
  end

  // READ STAGE
  logic [81:0] context_valid;   // context written since the restart
  logic [127:0] valid_lookup;
  logic        epoch;           // flips at every restart
  logic        read_epoch;
  logic        read_hit;
  logic        restart;
  logic        wb_valid;
  logic [6:0]  wb_addr;
  logic        wb_epoch;
  stats_t      wb_stats;
  logic        write;

  assign ctx_rd_en = advance & f2_valid;
  assign ctx_rd_addr = {1'b0, f2_addr};
  assign restart = advance & f2_valid & f2_restart;
  assign read_epoch = f2_restart ? ~epoch : epoch;
  assign valid_lookup = 128'(context_valid);
  assign read_hit = valid_lookup[f2_addr] & ~f2_restart;

  // Writes of the previous stripe still in flight are dropped after a restart.
  assign write = advance & wb_valid & (wb_epoch == epoch);
  assign ctx_wr_en = write;
  assign ctx_wr_addr = {1'b0, wb_addr};
  assign ctx_wr_data = stats_pack(wb_stats);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 1'b0;
    end else if (restart) begin
      epoch <= ~epoch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_valid <= '0;
    end else if (restart || write) begin
      context_valid <= restart ? '0 : context_valid | 82'(128'd1 << wb_addr);
    end
  end

  logic              rd_valid;
  sample_tag_t       rd_tag;
  logic        [6:0] rd_addr;
  logic              rd_epoch;
  logic              rd_hit;
  logic              rd_sign;
  logic        [7:0] rd_ix;
  logic        [7:0] rd_a;
  logic        [7:0] rd_b;
  logic        [7:0] rd_c;
  logic              rd_loop;
  logic              rd_flat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else if (advance) begin
      rd_valid <= f2_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_tag <= '0;
      rd_addr <= '0;
      rd_epoch <= 1'b0;
      rd_hit <= 1'b0;
      rd_sign <= 1'b0;
      rd_ix <= '0;
      rd_a <= '0;
      rd_b <= '0;
      rd_c <= '0;
      rd_loop <= 1'b0;
      rd_flat <= 1'b0;
    end else if (advance && f2_valid) begin
      rd_tag <= f2_tag;
      rd_addr <= f2_addr;
      rd_epoch <= read_epoch;
      rd_hit <= read_hit;
      rd_sign <= f2_sign;
      rd_ix <= f2_ix;
      rd_a <= f2_a;
      rd_b <= f2_b;
      rd_c <= f2_c;
      rd_loop <= f2_loop;
      rd_flat <= f2_flat;
    end
  end

  // CAPTURE STAGE
  logic              rs_valid;
  sample_tag_t       rs_tag;
  logic        [6:0] rs_addr;
  logic              rs_epoch;
  logic              rs_hit;
  logic              rs_sign;
  logic        [7:0] rs_ix;
  logic        [7:0] rs_a;
  logic        [7:0] rs_b;
  logic        [7:0] rs_c;
  logic              rs_loop;
  logic              rs_flat;
  logic       [31:0] rs_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else if (advance) begin
      rs_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_tag <= '0;
      rs_addr <= '0;
      rs_epoch <= 1'b0;
      rs_hit <= 1'b0;
      rs_sign <= 1'b0;
      rs_ix <= '0;
      rs_a <= '0;
      rs_b <= '0;
      rs_c <= '0;
      rs_loop <= 1'b0;
      rs_flat <= 1'b0;
      rs_data <= '0;
    end else if (advance && rd_valid) begin
      rs_tag <= rd_tag;
      rs_addr <= rd_addr;
      rs_epoch <= rd_epoch;
      rs_hit <= rd_hit;
      rs_sign <= rd_sign;
      rs_ix <= rd_ix;
      rs_a <= rd_a;
      rs_b <= rd_b;
      rs_c <= rd_c;
      rs_loop <= rd_loop;
      rs_flat <= rd_flat;
      rs_data <= ctx_rd_data;
    end
  end

  // RESOLVE STAGE
  // The update two cycles ahead is still open, so only its C is used here and
  // the update stage takes its final statistics. Updates four and six cycles
  // ahead are complete but not yet visible in CTX.
  logic              l2_valid;
  logic        [6:0] l2_addr;
  logic              l2_epoch;
  logic signed [7:0] l2_c_seen;
  logic              fin_valid;
  logic        [6:0] fin_addr;
  logic              fin_epoch;
  stats_t            fin_next;
  logic              old_valid;
  logic        [6:0] old_addr;
  logic              old_epoch;
  stats_t            old_stats;

  logic              match_pending;
  logic              match_fin;
  logic              match_old;
  stats_t            resolved;
  logic signed [7:0] c_base;
  logic signed [8:0] c_signed;
  logic signed [9:0] bias [3];
  logic signed [9:0] b_bias [3];
  logic signed [10:0] g_bias [3];
  logic signed [8:0] gradient_bc;
  logic        [2:0] ix_residue;

  assign match_pending = l2_valid && l2_addr == rs_addr && l2_epoch == rs_epoch;
  assign match_fin = fin_valid && fin_addr == rs_addr && fin_epoch == rs_epoch;
  assign match_old = old_valid && old_addr == rs_addr && old_epoch == rs_epoch;

  always_comb begin
    if (match_fin) begin
      resolved = fin_next;
    end else if (match_old) begin
      resolved = old_stats;
    end else if (rs_hit) begin
      resolved = stats_unpack(rs_data);
    end else begin
      resolved = stats_initial(rs_tag.near);
    end
  end

  assign c_base = match_pending ? l2_c_seen : resolved.c;

  // Bias for C - 1, C and C + 1, sign applied: ~C + 1 - delta when negative
  assign c_signed = rs_sign ? 9'(c_base) : ~9'(c_base);
  assign gradient_bc = rs_flat ? 9'sd0 : $signed({1'b0, rs_b}) - $signed({1'b0, rs_c});
  assign ix_residue = residue(rs_ix, rs_tag.near);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      bias[i] = 10'(c_signed) + (rs_sign ? 10'(i - 1) : 10'(2 - i));
      b_bias[i] = $signed({2'b0, rs_b}) + bias[i];
      g_bias[i] = 11'(gradient_bc) + 11'(bias[i]);
    end
  end

  logic               l1_valid;
  sample_tag_t        l1_tag;
  logic         [6:0] l1_addr;
  logic               l1_epoch;
  logic               l1_sign;
  logic         [7:0] l1_ix;
  logic         [2:0] l1_ix_residue;
  logic         [7:0] l1_a;
  logic         [7:0] l1_b;
  logic         [7:0] l1_c;
  logic               l1_loop;
  logic               l1_flat;
  logic               l1_c_ge_b;
  logic               l1_c_le_b;
  logic signed  [9:0] l1_bias [3];
  logic signed  [9:0] l1_b_bias [3];
  logic signed [10:0] l1_g_bias [3];
  logic               l1_pending;
  logic signed  [7:0] l1_c_base;
  stats_t             l1_stats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else if (advance) begin
      l1_valid <= rs_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_tag <= '0;
      l1_addr <= '0;
      l1_epoch <= 1'b0;
      l1_sign <= 1'b0;
      l1_ix <= '0;
      l1_ix_residue <= '0;
      l1_a <= '0;
      l1_b <= '0;
      l1_c <= '0;
      l1_loop <= 1'b0;
      l1_flat <= 1'b0;
      l1_c_ge_b <= 1'b0;
      l1_c_le_b <= 1'b0;
      l1_bias <= '{default: '0};
      l1_b_bias <= '{default: '0};
      l1_g_bias <= '{default: '0};
      l1_pending <= 1'b0;
      l1_c_base <= '0;
      l1_stats <= '0;
    end else if (advance && rs_valid) begin
      l1_tag <= rs_tag;
      l1_addr <= rs_addr;
      l1_epoch <= rs_epoch;
      l1_sign <= rs_sign;
      l1_ix <= rs_ix;
      l1_ix_residue <= ix_residue;
      l1_a <= rs_a;
      l1_b <= rs_b;
      l1_c <= rs_c;
      l1_loop <= rs_loop;
      l1_flat <= rs_flat;
      l1_c_ge_b <= rs_c >= rs_b;
      l1_c_le_b <= rs_c <= rs_b;
      l1_bias <= bias;
      l1_b_bias <= b_bias;
      l1_g_bias <= g_bias;
      l1_pending <= match_pending;
      l1_c_base <= c_base;
      l1_stats <= resolved;
    end
  end

  // PREDICTION STAGE
  // First half of the reconstruction loop: median predictor and bias, made
  // for each of the three values C can still take.
  logic        [7:0] rx_last [3];   // last reconstruction of each plane
  logic        [1:0] l1_plane;
  logic        [7:0] left;
  logic              a_ge_b;
  logic              c_ge_a;
  logic              c_le_a;
  logic              take_a;
  logic              take_b;
  logic signed [10:0] sum [3];
  logic        [7:0] prediction [3];

  assign l1_plane = l1_tag.index[0] ? (l1_tag.index[1] ? 2'd2 : 2'd1) : 2'd0;
  assign left = l1_loop ? rx_last[l1_plane] : l1_a;
  assign a_ge_b = left >= l1_b;
  assign c_ge_a = l1_c >= left;
  assign c_le_a = l1_c <= left;

  always_comb begin
    if (l1_flat) begin
      take_a = 1'b1;
      take_b = 1'b0;
    end else if (c_ge_a && l1_c_ge_b) begin
      take_a = !a_ge_b;
      take_b = a_ge_b;
    end else if (c_le_a && l1_c_le_b) begin
      take_a = a_ge_b;
      take_b = !a_ge_b;
    end else begin
      take_a = 1'b0;
      take_b = 1'b0;
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (take_a) begin
        sum[i] = $signed({3'b0, left}) + 11'(l1_bias[i]);
      end else if (take_b) begin
        sum[i] = 11'(l1_b_bias[i]);
      end else begin
        sum[i] = $signed({3'b0, left}) + l1_g_bias[i];
      end
      prediction[i] = clamp_sample(sum[i]);
    end
  end

  logic              l2_sign;
  sample_tag_t       l2_tag;
  logic        [7:0] l2_ix;
  logic        [2:0] l2_ix_residue;
  logic        [7:0] l2_prediction [3];
  logic              l2_pending;
  logic signed [7:0] l2_c_base;
  stats_t            l2_stats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else if (advance) begin
      l2_valid <= l1_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_tag <= '0;
      l2_addr <= '0;
      l2_epoch <= 1'b0;
      l2_sign <= 1'b0;
      l2_ix <= '0;
      l2_ix_residue <= '0;
      l2_prediction <= '{default: '0};
      l2_pending <= 1'b0;
      l2_c_base <= '0;
      l2_stats <= '0;
    end else if (advance && l1_valid) begin
      l2_tag <= l1_tag;
      l2_addr <= l1_addr;
      l2_epoch <= l1_epoch;
      l2_sign <= l1_sign;
      l2_ix <= l1_ix;
      l2_ix_residue <= l1_ix_residue;
      l2_prediction <= prediction;
      l2_pending <= l1_pending;
      l2_c_base <= l1_c_base;
      l2_stats <= l1_stats;
    end
  end

  // RECONSTRUCTION STAGE
  // Second half of the loop. Rx = Ix - r, with r the residue of Ix - Px
  // centred on zero, equals T.87's Px + SIGN * E * step before the clamp.
  logic signed [1:0] fin_delta;
  logic        [1:0] delta_select;
  logic        [7:0] px;
  logic        [1:0] l2_plane;
  logic        [2:0] px_residue;
  logic signed [3:0] residue_difference;
  logic signed [3:0] centred;
  logic signed [3:0] step;
  logic signed [3:0] near_signed;
  logic signed [10:0] rx_wide;
  logic        [7:0] rx;
  logic signed [9:0] error_signed;
  logic signed [9:0] error_step;
  logic signed [9:0] low_limit;
  logic signed [9:0] high_limit;
  logic              wrap_low;
  logic              wrap_high;

  assign delta_select = l2_pending ? 2'($unsigned(fin_delta) + 2'd1) : 2'd1;

  always_comb begin
    case (delta_select)
      2'd0:    px = l2_prediction[0];
      2'd2:    px = l2_prediction[2];
      default: px = l2_prediction[1];
    endcase
  end
  assign l2_plane = l2_tag.index[0] ? (l2_tag.index[1] ? 2'd2 : 2'd1) : 2'd0;
  assign px_residue = residue(px, l2_tag.near);
  assign near_signed = $signed({2'b0, l2_tag.near});
  assign step = 4'sd2 * near_signed + 4'sd1;
  assign residue_difference = $signed({1'b0, l2_ix_residue}) - $signed({1'b0, px_residue});

  always_comb begin
    if (residue_difference > near_signed) begin
      centred = residue_difference - step;
    end else if (residue_difference < -near_signed) begin
      centred = residue_difference + step;
    end else begin
      centred = residue_difference;
    end
  end

  assign rx_wide = $signed({3'b0, l2_ix}) - 11'(centred);
  assign rx = clamp_sample(rx_wide);

  // Quantized error times the step, and the side of the modulo reduction
  assign error_signed = l2_sign ? $signed({2'b0, l2_ix}) - $signed({2'b0, px}) : $signed({2'b0, px}) - $signed({2'b0, l2_ix});
  assign error_step = error_signed - (l2_sign ? 10'(centred) : -10'(centred));

  always_comb begin
    case (l2_tag.near)
      2'd0: begin
        low_limit = -10'sd129;
        high_limit = 10'sd128;
      end
      2'd1: begin
        low_limit = -10'sd131;
        high_limit = 10'sd128;
      end
      2'd2: begin
        low_limit = -10'sd133;
        high_limit = 10'sd128;
      end
      default: begin
        low_limit = -10'sd137;
        high_limit = 10'sd130;
      end
    endcase
  end

  assign wrap_low = error_signed <= low_limit;
  assign wrap_high = error_signed >= high_limit;
  assign l2_c_seen = l2_pending ? l2_c_base + 8'(fin_delta) : l2_c_base;

  assign rx_valid = advance & l2_valid;
  assign rx_index = l2_tag.index;
  assign rx_value = rx;

  for (genvar plane = 0; plane < 3; plane++) begin : g_rx_last
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        rx_last[plane] <= '0;
      end else if (rx_valid && l2_plane == 2'(plane)) begin
        rx_last[plane] <= rx;
      end
    end
  end

  logic              up_valid;
  sample_tag_t       up_tag;
  logic        [6:0] up_addr;
  logic              up_epoch;
  logic signed [9:0] up_error_step;
  logic              up_wrap_low;
  logic              up_wrap_high;
  logic              up_pending;
  stats_t            up_stats;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
    end else if (advance) begin
      up_valid <= l2_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_tag <= '0;
      up_addr <= '0;
      up_epoch <= 1'b0;
      up_error_step <= '0;
      up_wrap_low <= 1'b0;
      up_wrap_high <= 1'b0;
      up_pending <= 1'b0;
      up_stats <= '0;
    end else if (advance && l2_valid) begin
      up_tag <= l2_tag;
      up_addr <= l2_addr;
      up_epoch <= l2_epoch;
      up_error_step <= error_step;
      up_wrap_low <= wrap_low;
      up_wrap_high <= wrap_high;
      up_pending <= l2_pending;
      up_stats <= l2_stats;
    end
  end

  // UPDATE STAGE
  // Statistics of a sample two cycles behind a sample of the same context
  // are those of that sample's final update, in the write-back register.
  stats_t            current;
  logic signed [9:0] range_step;
  logic signed [8:0] range_value;
  logic        [8:0] inverse;
  logic signed [9:0] error_reduced_step;
  logic signed [9:0] bias_sum;
  logic signed [9:0] bias_halved;
  logic              halve;
  logic        [5:0] count_next;
  logic signed [9:0] count_signed;
  logic              bias_down;
  logic              bias_up;
  logic signed [1:0] delta;
  logic        [8:0] error_quotient;
  logic signed [8:0] error_reduced;
  logic        [3:0] k;

  assign current = up_pending ? wb_stats : up_stats;

  always_comb begin
    case (up_tag.near)
      2'd0: begin
        // RANGE 256 wraps to -256 in nine bits, the same value modulo 512
        range_step = 10'sd256;
        range_value = -9'sd256;
        inverse = 9'd1;
      end
      2'd1: begin
        range_step = 10'sd258;
        range_value = 9'sd86;
        inverse = 9'd171;
      end
      2'd2: begin
        range_step = 10'sd260;
        range_value = 9'sd52;
        inverse = 9'd205;
      end
      default: begin
        range_step = 10'sd266;
        range_value = 9'sd38;
        inverse = 9'd439;
      end
    endcase
  end

  always_comb begin
    if (up_wrap_low) begin
      error_reduced_step = up_error_step + range_step;
    end else if (up_wrap_high) begin
      error_reduced_step = up_error_step - range_step;
    end else begin
      error_reduced_step = up_error_step;
    end
  end

  assign bias_sum = 10'(current.b) + error_reduced_step;
  assign halve = current.n == 6'd32;
  assign bias_halved = halve ? bias_sum >>> 1 : bias_sum;
  assign count_next = halve ? 6'd17 : current.n + 6'd1;
  assign count_signed = $signed({4'b0, count_next});
  assign bias_down = bias_halved <= -count_signed;
  assign bias_up = !bias_down && bias_halved > 0;

  always_comb begin
    if (bias_down && current.c != -8'sd128) begin
      delta = -2'sd1;
    end else if (bias_up && current.c != 8'sd127) begin
      delta = 2'sd1;
    end else begin
      delta = 2'sd0;
    end
  end

  // Exact division by the step through its inverse modulo 512
  assign error_quotient = 9'(up_error_step[8:0] * inverse);

  always_comb begin
    if (up_wrap_low) begin
      error_reduced = $signed(error_quotient) + range_value;
    end else if (up_wrap_high) begin
      error_reduced = $signed(error_quotient) - range_value;
    end else begin
      error_reduced = $signed(error_quotient);
    end
  end

  always_comb begin
    k = 4'd13;
    for (int i = 12; i >= 0; i--) begin
      if ((19'(current.n) << i) >= 19'(current.a)) begin
        k = 4'(i);
      end
    end
  end

  sample_tag_t       fin_tag;
  stats_t            fin_stats;
  logic signed [9:0] fin_bias;
  logic        [5:0] fin_count;
  logic              fin_halve;
  logic              fin_down;
  logic              fin_up;
  logic signed [8:0] fin_error;
  logic        [3:0] fin_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fin_valid <= 1'b0;
    end else if (advance) begin
      fin_valid <= up_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fin_tag <= '0;
      fin_addr <= '0;
      fin_epoch <= 1'b0;
      fin_stats <= '0;
      fin_bias <= '0;
      fin_count <= '0;
      fin_halve <= 1'b0;
      fin_down <= 1'b0;
      fin_up <= 1'b0;
      fin_delta <= '0;
      fin_error <= '0;
      fin_k <= '0;
    end else if (advance && up_valid) begin
      fin_tag <= up_tag;
      fin_addr <= up_addr;
      fin_epoch <= up_epoch;
      fin_stats <= current;
      fin_bias <= bias_halved;
      fin_count <= count_next;
      fin_halve <= halve;
      fin_down <= bias_down;
      fin_up <= bias_up;
      fin_delta <= delta;
      fin_error <= error_reduced;
      fin_k <= k;
    end
  end

  // FINAL STAGE
  logic signed [9:0] fin_count_signed;
  logic signed [9:0] bias_raised;
  logic signed [9:0] bias_lowered;
  logic        [7:0] error_magnitude;
  logic       [13:0] a_sum;
  logic              special;
  logic        [8:0] mapped;

  assign fin_count_signed = $signed({4'b0, fin_count});
  assign bias_raised = fin_bias + fin_count_signed;
  assign bias_lowered = fin_bias - fin_count_signed;

  always_comb begin
    fin_next.n = fin_count;
    fin_next.c = fin_stats.c + 8'(fin_delta);
    if (fin_down) begin
      fin_next.b = bias_raised <= -fin_count_signed ? 6'(10'sd1 - fin_count_signed) : 6'(bias_raised);
    end else if (fin_up) begin
      fin_next.b = bias_lowered > 0 ? 6'sd0 : 6'(bias_lowered);
    end else begin
      fin_next.b = 6'(fin_bias);
    end
  end

  assign error_magnitude = fin_error < 0 ? 8'(-fin_error) : 8'(fin_error);
  assign a_sum = 14'(fin_stats.a) + 14'(error_magnitude);
  assign fin_next.a = fin_halve ? a_sum[13:1] : a_sum[12:0];

  // Error mapping with the statistics before the update
  assign special = fin_tag.near == 2'd0 && fin_k == 4'd0 && 2 * 7'(fin_stats.b) <= -$signed({1'b0, fin_stats.n});

  always_comb begin
    if (special) begin
      mapped = fin_error >= 0 ? 9'(2 * fin_error + 1) : 9'(-2 * (fin_error + 1));
    end else begin
      mapped = fin_error >= 0 ? 9'(2 * fin_error) : 9'(-2 * fin_error - 1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      old_valid <= 1'b0;
      code_valid <= 1'b0;
    end else if (advance) begin
      wb_valid <= fin_valid;
      old_valid <= wb_valid;
      code_valid <= fin_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_addr <= '0;
      wb_epoch <= 1'b0;
      wb_stats <= '0;
      code_mapped <= '0;
      code_k <= '0;
      code_near <= '0;
      code_stripe_first <= 1'b0;
      code_stripe_last <= 1'b0;
      code_frame_last <= 1'b0;
    end else if (advance && fin_valid) begin
      wb_addr <= fin_addr;
      wb_epoch <= fin_epoch;
      wb_stats <= fin_next;
      code_mapped <= mapped[7:0];
      code_k <= fin_k;
      code_near <= fin_tag.near;
      code_stripe_first <= fin_tag.stripe_first;
      code_stripe_last <= fin_tag.stripe_last;
      code_frame_last <= fin_tag.frame_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_addr <= '0;
      old_epoch <= 1'b0;
      old_stats <= '0;
    end else if (advance && wb_valid) begin
      old_addr <= wb_addr;
      old_epoch <= wb_epoch;
      old_stats <= wb_stats;
    end
  end

  assign busy = f2_valid | rd_valid | rs_valid | l1_valid | l2_valid | up_valid | fin_valid | wb_valid | old_valid | code_valid;

endmodule
