// Quantizer with scaled steps, reciprocal multiply and zigzag reorder.
module venc_quant
  import venc_pkg::*;
#(
  parameter int TRANSFORM_LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic [7:0][11:0] column_coef,
  input  logic [2:0]       column_index,
  input  logic             column_valid,
  input  logic             column_pending,
  input  logic [1:0]       column_block,
  input  logic [7:0]       column_scale,
  input  logic             column_path_first,
  input  logic             column_stripe_first,
  input  logic             column_stripe_last,
  input  logic             column_frame_last,
  output coef_t            coef,
  output logic             coef_valid,
  output logic             active
);

  // First transform word to coefficient 0 of the first block.
  localparam int LATENCY = (TRANSFORM_LANES < 8) ? 155 : 106;

  // Column 3 to the start of the read. Below 8 lanes columns come 9 cycles
  // apart and blocks 72, and the read starts 36 cycles after column 0.
  localparam int START_DELAY = (TRANSFORM_LANES < 8) ? 6 : 2;

  // TABLES
  localparam logic [6:0] LUMA_TABLE [64] = '{
    7'd16,  7'd11,  7'd10,  7'd16,  7'd24,  7'd40,  7'd51,  7'd61,
    7'd12,  7'd12,  7'd14,  7'd19,  7'd26,  7'd58,  7'd60,  7'd55,
    7'd14,  7'd13,  7'd16,  7'd24,  7'd40,  7'd57,  7'd69,  7'd56,
    7'd14,  7'd17,  7'd22,  7'd29,  7'd51,  7'd87,  7'd80,  7'd62,
    7'd18,  7'd22,  7'd37,  7'd56,  7'd68,  7'd109, 7'd103, 7'd77,
    7'd24,  7'd35,  7'd55,  7'd64,  7'd81,  7'd104, 7'd113, 7'd92,
    7'd49,  7'd64,  7'd78,  7'd87,  7'd103, 7'd121, 7'd120, 7'd101,
    7'd72,  7'd92,  7'd95,  7'd98,  7'd112, 7'd100, 7'd103, 7'd99
  };

  localparam logic [6:0] CHROMA_TABLE [64] = '{
    7'd17,  7'd18,  7'd24,  7'd47,  7'd99,  7'd99,  7'd99,  7'd99,
    7'd18,  7'd21,  7'd26,  7'd66,  7'd99,  7'd99,  7'd99,  7'd99,
    7'd24,  7'd26,  7'd56,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99,
    7'd47,  7'd66,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99,
    7'd99,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99,
    7'd99,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99,
    7'd99,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99,
    7'd99,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99,  7'd99
  };

  // Natural position 8v+u of each zigzag index.
  localparam logic [5:0] ZIGZAG [64] = '{
    6'd0,  6'd1,  6'd8,  6'd16, 6'd9,  6'd2,  6'd3,  6'd10,
    6'd17, 6'd24, 6'd32, 6'd25, 6'd18, 6'd11, 6'd4,  6'd5,
    6'd12, 6'd19, 6'd26, 6'd33, 6'd40, 6'd48, 6'd41, 6'd34,
    6'd27, 6'd20, 6'd13, 6'd6,  6'd7,  6'd14, 6'd21, 6'd28,
    6'd35, 6'd42, 6'd49, 6'd56, 6'd57, 6'd50, 6'd43, 6'd36,
    6'd29, 6'd22, 6'd15, 6'd23, 6'd30, 6'd37, 6'd44, 6'd51,
    6'd58, 6'd59, 6'd52, 6'd45, 6'd38, 6'd31, 6'd39, 6'd46,
    6'd53, 6'd60, 6'd61, 6'd54, 6'd47, 6'd55, 6'd62, 6'd63
  };

  typedef logic [16:0] reciprocal_table_t [256];

  function automatic reciprocal_table_t build_reciprocals();
    reciprocal_table_t table_values;

    table_values[0] = 17'd65536;
    for (int q = 1; q < 256; q++)
      table_values[q] = 17'((65536 + q / 2) / q);
    return table_values;
  endfunction

  localparam reciprocal_table_t RECIPROCAL = build_reciprocals();

  // ROOT GATE REQUEST
  logic [START_DELAY-1:0] start_delay;
  logic stage0_valid;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  assign active = column_pending || column_valid || (|start_delay) || stage0_valid || stage1_valid || stage2_valid || stage3_valid || coef_valid;

  // ZIGZAG BUFFER
  // Stored by zigzag index. The read of a block starts 29 cycles after its
  // column 0 is written, the only start at which the next block's columns
  // never overwrite an unread entry when blocks follow every 64 cycles.
  // With columns 9 cycles apart the read starts 36 cycles after column 0.
  logic signed [11:0] buffer [64];

  for (genvar z = 0; z < 64; z++) begin : g_buffer
    localparam int ROW = ZIGZAG[z] / 8;
    localparam int COLUMN = ZIGZAG[z] % 8;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        buffer[z] <= '0;
      else if (advance && column_valid && column_index == 3'(COLUMN))
        buffer[z] <= column_coef[ROW];
    end
  end

  // BLOCK FIELDS
  logic [1:0] pending_block;
  logic [7:0] pending_scale;
  logic [3:0] pending_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_block <= '0;
      pending_scale <= '0;
      pending_flags <= '0;
    end else if (advance && column_valid && column_index == 3'd0) begin
      pending_block <= column_block;
      pending_scale <= column_scale;
      pending_flags <= {column_frame_last, column_stripe_last, column_stripe_first, column_path_first};
    end
  end

  // READ START
  logic start;

  assign start = advance && start_delay[START_DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_delay <= '0;
    else if (advance)
      start_delay <= {start_delay[START_DELAY-2:0], column_valid && column_index == 3'd3};
  end

  // STAGE 0: INDEX
  logic [5:0] stage0_index;
  logic [1:0] stage0_block;
  logic [7:0] stage0_scale;
  logic [3:0] stage0_flags;
  logic       stage0_done;

  assign stage0_done = stage0_valid && stage0_index == 6'd63;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage0_valid <= 1'b0;
    else if (advance && (start || stage0_done))
      stage0_valid <= start;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage0_index <= '0;
    else if (advance && (start || stage0_valid))
      stage0_index <= start ? 6'd0 : stage0_index + 6'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_block <= '0;
      stage0_scale <= '0;
      stage0_flags <= '0;
    end else if (start) begin
      stage0_block <= pending_block;
      stage0_scale <= pending_scale;
      stage0_flags <= pending_flags;
    end
  end

  // STAGE 1: TABLE VALUE
  logic [6:0] stage1_table;
  logic [5:0] stage1_index;
  logic [1:0] stage1_block;
  logic [7:0] stage1_scale;
  logic [3:0] stage1_flags;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else if (advance && (stage0_valid || stage1_valid))
      stage1_valid <= stage0_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_table <= '0;
      stage1_index <= '0;
      stage1_block <= '0;
      stage1_scale <= '0;
      stage1_flags <= '0;
    end else if (advance && stage0_valid) begin
      stage1_table <= stage0_block[1] ? CHROMA_TABLE[ZIGZAG[stage0_index]] : LUMA_TABLE[ZIGZAG[stage0_index]];
      stage1_index <= stage0_index;
      stage1_block <= stage0_block;
      stage1_scale <= stage0_scale;
      stage1_flags <= stage0_flags;
    end
  end

  // STAGE 2: STEP
  logic [14:0] scaled;
  logic [9:0]  unclamped;
  logic [7:0]  step_value;
  logic [7:0]  stage2_step;
  logic [5:0]  stage2_index;
  logic [1:0]  stage2_block;
  logic [3:0]  stage2_flags;

  assign scaled = stage1_table * stage1_scale;
  assign unclamped = 10'((15'd16 + scaled) >> 5);

  always_comb begin
    if (unclamped == '0)
      step_value = 8'd1;
    else if (unclamped > 10'd255)
      step_value = 8'd255;
    else
      step_value = unclamped[7:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage2_valid <= 1'b0;
    else if (advance && (stage1_valid || stage2_valid))
      stage2_valid <= stage1_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_step <= '0;
      stage2_index <= '0;
      stage2_block <= '0;
      stage2_flags <= '0;
    end else if (advance && stage1_valid) begin
      stage2_step <= step_value;
      stage2_index <= stage1_index;
      stage2_block <= stage1_block;
      stage2_flags <= stage1_flags;
    end
  end

  // STAGE 3: BUFFER READ AND RECIPROCAL
  logic signed [11:0] read_value;
  logic [16:0]        stage3_reciprocal;
  logic signed [11:0] stage3_coefficient;
  logic [5:0]         stage3_index;
  logic [1:0]         stage3_block;
  logic [3:0]         stage3_flags;

  assign read_value = buffer[stage2_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stage3_valid <= 1'b0;
    else if (advance && (stage2_valid || stage3_valid))
      stage3_valid <= stage2_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_reciprocal <= '0;
      stage3_coefficient <= '0;
      stage3_index <= '0;
      stage3_block <= '0;
      stage3_flags <= '0;
    end else if (advance && stage2_valid) begin
      stage3_reciprocal <= RECIPROCAL[stage2_step];
      stage3_coefficient <= read_value;
      stage3_index <= stage2_index;
      stage3_block <= stage2_block;
      stage3_flags <= stage2_flags;
    end
  end

  // OUTPUT: RECIPROCAL MULTIPLY
  // The signed product with a bias of 32767 below zero rounds the magnitude
  // exactly as the specification does, without taking |F| first.
  logic signed [17:0] reciprocal;
  logic signed [29:0] bias;
  logic signed [29:0] product;

  assign reciprocal = {1'b0, stage3_reciprocal};
  assign bias = stage3_coefficient[11] ? 30'sd32767 : 30'sd32768;
  assign product = stage3_coefficient * reciprocal + bias;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_valid <= 1'b0;
    else if (advance && (stage3_valid || coef_valid))
      coef_valid <= stage3_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef <= '0;
    else if (advance && stage3_valid) begin
      coef.level <= product[27:16];
      coef.index <= stage3_index;
      coef.block <= stage3_block;
      coef.path_first <= stage3_flags[0] && stage3_index == 6'd0;
      coef.stripe_first <= stage3_flags[1] && stage3_index == 6'd0;
      coef.stripe_last <= stage3_flags[2] && stage3_index == 6'd63;
      coef.frame_last <= stage3_flags[3] && stage3_index == 6'd63;
    end
  end

endmodule
