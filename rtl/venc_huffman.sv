// Huffman coder of the transform path, one entry per coded coefficient.
module venc_huffman
  import venc_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  logic   scan_en,
  input  logic   advance,
  input  coef_t  coef,
  input  logic   coef_valid,
  output entry_t entry,
  output logic   entry_valid,
  output logic   active
);

  localparam int LATENCY = 6;

  localparam logic [10:0] ZRL_LUMA = 11'b11111111001;
  localparam logic [9:0]  ZRL_CHROMA = 10'b1111111010;

  logic              s1_valid;
  logic signed [11:0] s1_level;
  logic              s1_dc;
  logic              s1_last;
  logic [1:0]        s1_block;
  logic              s1_path_first;
  logic              s1_stripe_first;
  logic              s1_stripe_last;
  logic              s1_frame_last;

  logic              s2_valid;
  logic signed [11:0] s2_value;      // clamped AC level or DC difference
  logic              s2_dc;
  logic              s2_last;
  logic              s2_zero;
  logic              s2_chroma;
  logic [5:0]        s2_run;
  logic              s2_stripe_first;
  logic              s2_stripe_last;
  logic              s2_frame_last;

  logic              s3_valid;
  logic              s3_dc;
  logic              s3_chroma;
  logic [3:0]        s3_size;
  logic [10:0]       s3_magnitude;  // not yet cut to s3_size bits
  logic [3:0]        s3_run;
  logic [1:0]        s3_zrl;
  logic              s3_stripe_first;
  logic              s3_stripe_last;
  logic              s3_frame_last;

  logic              s4_valid;
  logic              s4_chroma;
  logic [15:0]       s4_code;
  logic [4:0]        s4_code_length;
  logic [10:0]       s4_magnitude;
  logic [3:0]        s4_size;
  logic [1:0]        s4_zrl;
  logic              s4_stripe_first;
  logic              s4_stripe_last;
  logic              s4_frame_last;

  logic              s5_valid;
  logic [26:0]       s5_body;       // run/size or category code and magnitude
  logic [4:0]        s5_body_length;
  logic [32:0]       s5_zrl_bits;
  logic [5:0]        s5_zrl_length;
  logic              s5_stripe_first;
  logic              s5_stripe_last;
  logic              s5_frame_last;

  // ROOT GATE REQUEST
  assign active = coef_valid | s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | entry_valid;

  // STAGE 1: INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= coef_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_level <= '0;
      s1_dc <= 1'b0;
      s1_last <= 1'b0;
      s1_block <= '0;
      s1_path_first <= 1'b0;
      s1_stripe_first <= 1'b0;
      s1_stripe_last <= 1'b0;
      s1_frame_last <= 1'b0;
    end else if (advance && coef_valid) begin
      s1_level <= coef.level;
      s1_dc <= (coef.index == 6'd0);
      s1_last <= (coef.index == 6'd63);
      s1_block <= coef.block;
      s1_path_first <= coef.path_first;
      s1_stripe_first <= coef.stripe_first;
      s1_stripe_last <= coef.stripe_last;
      s1_frame_last <= coef.frame_last;
    end
  end

  // STAGE 2: DC DIFFERENCE AND RUN
  logic signed [10:0] pred_y;
  logic signed [10:0] pred_cb;
  logic signed [10:0] pred_cr;
  logic signed [10:0] predictor;
  logic signed [10:0] dc_clamped;
  logic signed [11:0] ac_clamped;
  logic signed [11:0] dc_difference;
  logic [5:0]         run;
  logic               s1_chroma;
  logic               dc_load;

  assign s1_chroma = s1_block[1];

  always_comb begin
    if (s1_level < -12'sd1024) begin
      dc_clamped = -11'sd1024;
    end else if (s1_level > 12'sd1023) begin
      dc_clamped = 11'sd1023;
    end else begin
      dc_clamped = s1_level[10:0];
    end
  end

  always_comb begin
    if (s1_level < -12'sd1023) begin
      ac_clamped = -12'sd1023;
    end else if (s1_level > 12'sd1023) begin
      ac_clamped = 12'sd1023;
    end else begin
      ac_clamped = s1_level;
    end
  end

  always_comb begin
    if (s1_path_first) begin
      predictor = '0;
    end else if (!s1_chroma) begin
      predictor = pred_y;
    end else if (s1_block == BLOCK_CB) begin
      predictor = pred_cb;
    end else begin
      predictor = pred_cr;
    end
  end

  assign dc_difference = 12'(dc_clamped) - 12'(predictor);
  assign dc_load = advance & s1_valid & s1_dc;

  // A path_first block clears all three predictors before its own DC is stored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_y <= '0;
    end else if (dc_load && (s1_path_first || !s1_chroma)) begin
      pred_y <= s1_chroma ? 11'sd0 : dc_clamped;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_cb <= '0;
    end else if (dc_load && (s1_path_first || s1_block == BLOCK_CB)) begin
      pred_cb <= (s1_block == BLOCK_CB) ? dc_clamped : 11'sd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_cr <= '0;
    end else if (dc_load && (s1_path_first || s1_block == BLOCK_CR)) begin
      pred_cr <= (s1_block == BLOCK_CR) ? dc_clamped : 11'sd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= '0;
    end else if (advance && s1_valid) begin
      run <= (s1_dc || s1_level != 12'sd0) ? 6'd0 : run + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_value <= '0;
      s2_dc <= 1'b0;
      s2_last <= 1'b0;
      s2_zero <= 1'b0;
      s2_chroma <= 1'b0;
      s2_run <= '0;
      s2_stripe_first <= 1'b0;
      s2_stripe_last <= 1'b0;
      s2_frame_last <= 1'b0;
    end else if (advance && s1_valid) begin
      s2_value <= s1_dc ? dc_difference : ac_clamped;
      s2_dc <= s1_dc;
      s2_last <= s1_last;
      s2_zero <= (s1_level == 12'sd0);
      s2_chroma <= s1_chroma;
      s2_run <= s1_dc ? 6'd0 : run;
      s2_stripe_first <= s1_stripe_first;
      s2_stripe_last <= s1_stripe_last;
      s2_frame_last <= s1_frame_last;
    end
  end

  // STAGE 3: SIZE CATEGORY
  logic        emit;
  logic        end_of_block;
  logic [10:0] magnitude;
  logic [3:0]  size;

  assign end_of_block = !s2_dc && s2_zero && s2_last;
  assign emit = s2_dc || !s2_zero || s2_last;
  assign magnitude = s2_value[11] ? 11'(-s2_value) : s2_value[10:0];

  always_comb begin
    size = 4'd0;
    for (int i = 0; i < 11; i++) begin
      if (magnitude[i]) begin
        size = 4'(i + 1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid & emit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_dc <= 1'b0;
      s3_chroma <= 1'b0;
      s3_size <= '0;
      s3_magnitude <= '0;
      s3_run <= '0;
      s3_zrl <= '0;
      s3_stripe_first <= 1'b0;
      s3_stripe_last <= 1'b0;
      s3_frame_last <= 1'b0;
    end else if (advance && s2_valid && emit) begin
      s3_dc <= s2_dc;
      s3_chroma <= s2_chroma;
      s3_size <= end_of_block ? 4'd0 : size;
      s3_magnitude <= s2_value[11] ? ~magnitude : magnitude;
      s3_run <= end_of_block ? 4'd0 : s2_run[3:0];
      s3_zrl <= end_of_block ? 2'd0 : s2_run[5:4];
      s3_stripe_first <= s2_stripe_first;
      s3_stripe_last <= s2_stripe_last;
      s3_frame_last <= s2_frame_last;
    end
  end

  // STAGE 4: CODE LOOKUP
  logic [15:0] code;
  logic [4:0]  code_length;
  logic [10:0] size_mask;

  venc_huffman_table u_table (
    .chroma (s3_chroma),
    .dc     (s3_dc),
    .run    (s3_run),
    .size   (s3_size),
    .code   (code),
    .length (code_length)
  );

  assign size_mask = ~(11'h7ff << s3_size);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_chroma <= 1'b0;
      s4_code <= '0;
      s4_code_length <= '0;
      s4_magnitude <= '0;
      s4_size <= '0;
      s4_zrl <= '0;
      s4_stripe_first <= 1'b0;
      s4_stripe_last <= 1'b0;
      s4_frame_last <= 1'b0;
    end else if (advance && s3_valid) begin
      s4_chroma <= s3_chroma;
      s4_code <= code;
      s4_code_length <= code_length;
      s4_magnitude <= s3_magnitude & size_mask;
      s4_size <= s3_size;
      s4_zrl <= s3_zrl;
      s4_stripe_first <= s3_stripe_first;
      s4_stripe_last <= s3_stripe_last;
      s4_frame_last <= s3_frame_last;
    end
  end

  // STAGE 5: CODE AND MAGNITUDE JOINED
  logic [32:0] zrl_bits;
  logic [5:0]  zrl_length;

  always_comb begin
    case ({s4_chroma, s4_zrl})
      3'b001: zrl_bits = {22'd0, ZRL_LUMA};
      3'b010: zrl_bits = {11'd0, ZRL_LUMA, ZRL_LUMA};
      3'b011: zrl_bits = {ZRL_LUMA, ZRL_LUMA, ZRL_LUMA};
      3'b101: zrl_bits = {23'd0, ZRL_CHROMA};
      3'b110: zrl_bits = {13'd0, ZRL_CHROMA, ZRL_CHROMA};
      3'b111: zrl_bits = {3'd0, ZRL_CHROMA, ZRL_CHROMA, ZRL_CHROMA};
      default: zrl_bits = '0;
    endcase
  end

  always_comb begin
    case ({s4_chroma, s4_zrl})
      3'b001: zrl_length = 6'd11;
      3'b010: zrl_length = 6'd22;
      3'b011: zrl_length = 6'd33;
      3'b101: zrl_length = 6'd10;
      3'b110: zrl_length = 6'd20;
      3'b111: zrl_length = 6'd30;
      default: zrl_length = 6'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else if (advance) begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_body <= '0;
      s5_body_length <= '0;
      s5_zrl_bits <= '0;
      s5_zrl_length <= '0;
      s5_stripe_first <= 1'b0;
      s5_stripe_last <= 1'b0;
      s5_frame_last <= 1'b0;
    end else if (advance && s4_valid) begin
      s5_body <= ({11'd0, s4_code} << s4_size) | {16'd0, s4_magnitude};
      s5_body_length <= s4_code_length + {1'b0, s4_size};
      s5_zrl_bits <= zrl_bits;
      s5_zrl_length <= zrl_length;
      s5_stripe_first <= s4_stripe_first;
      s5_stripe_last <= s4_stripe_last;
      s5_frame_last <= s4_frame_last;
    end
  end

  // STAGE 6: ZRL PREFIX AND OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (advance) begin
      entry_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else if (advance && s5_valid) begin
      entry.bits <= ({31'd0, s5_zrl_bits} << s5_body_length) | {37'd0, s5_body};
      entry.length <= {1'b0, s5_zrl_length} + {2'd0, s5_body_length};
      entry.stripe_first <= s5_stripe_first;
      entry.stripe_last <= s5_stripe_last;
      entry.frame_last <= s5_frame_last;
    end
  end

endmodule
