// Two-pass 8x8 integer DCT on shared multiplier lanes with a transpose buffer.
module venc_dct
  import venc_pkg::*;
#(
  parameter int TRANSFORM_LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    advance,
  input  read_word_t              t_word,
  input  logic                    t_valid,
  output logic [7:0][11:0]        column_coef,        // F[v][column_index] in entry v
  output logic [2:0]              column_index,
  output logic                    column_valid,
  output logic                    column_pending,     // column work in flight, for the quantizer's gate
  output logic [1:0]              column_block,       // block fields, stable from column 0 to column 6
  output logic [7:0]              column_scale,
  output logic                    column_path_first,
  output logic                    column_stripe_first,
  output logic                    column_stripe_last,
  output logic                    column_frame_last,
  output logic                    active
);

  localparam int LANES = TRANSFORM_LANES;

  // Below 8 lanes the slot schedule cannot keep up with one row per slot.
  if (LANES < 8 || LANES > 12) begin : g_lanes_check
    $error("venc_dct: TRANSFORM_LANES must be 8 to 12");
  end

  localparam logic signed [7:0] MATRIX [8][4] = '{
    '{8'sd64,  8'sd64,  8'sd64,  8'sd64},
    '{8'sd89,  8'sd75,  8'sd50,  8'sd18},
    '{8'sd83,  8'sd36, -8'sd36, -8'sd83},
    '{8'sd75, -8'sd18, -8'sd89, -8'sd50},
    '{8'sd64, -8'sd64, -8'sd64,  8'sd64},
    '{8'sd50, -8'sd89,  8'sd18,  8'sd75},
    '{8'sd36, -8'sd83,  8'sd83, -8'sd36},
    '{8'sd18, -8'sd50,  8'sd75, -8'sd89}
  };

  logic input_valid;

  assign input_valid = advance && t_valid;

  // ACTIVITY
  logic unit_enable;
  logic row_slot;
  logic column_run;
  logic column_slot;
  logic column_tail;

  assign active = t_valid || row_slot || column_run || column_slot || column_tail || column_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      unit_enable <= 1'b0;
    else
      unit_enable <= active;
  end

  // SLOT PHASE
  // A word always arrives in phase 0, so the counter restarts there.
  logic [2:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= '0;
    else if (input_valid || (advance && unit_enable))
      phase <= input_valid ? 3'd1 : phase + 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      row_slot <= 1'b0;
    else if (input_valid || (advance && phase == 3'd7))
      row_slot <= input_valid;
  end

  // ROW BUTTERFLY
  // The level shift cancels in the differences and is -256 in the sums.
  logic signed [8:0] row_even [4];
  logic signed [8:0] row_odd [4];
  logic [2:0]        row_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        row_even[k] <= '0;
        row_odd[k] <= '0;
      end
      row_line <= '0;
    end else if (input_valid) begin
      for (int k = 0; k < 4; k++) begin
        row_even[k] <= 9'(10'(t_word.samples[8*k +: 8]) + 10'(t_word.samples[8*(7-k) +: 8]) - 10'd256);
        row_odd[k] <= 9'(10'(t_word.samples[8*k +: 8]) - 10'(t_word.samples[8*(7-k) +: 8]));
      end
      row_line <= t_word.line;
    end
  end

  // ROW BLOCK FIELDS
  logic       orientation_write;
  logic [1:0] row_block;
  logic [7:0] row_scale;
  logic       row_path_first;
  logic       row_stripe_first;
  logic       row_stripe_last;
  logic       row_frame_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orientation_write <= 1'b0;
      row_block <= '0;
      row_scale <= '0;
      row_path_first <= 1'b0;
      row_stripe_first <= 1'b0;
    end else if (input_valid && t_word.line == 3'd0) begin
      orientation_write <= !orientation_write;
      row_block <= t_word.block;
      row_scale <= t_word.tag.scale;
      row_path_first <= t_word.path_first;
      row_stripe_first <= t_word.stripe_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_stripe_last <= 1'b0;
      row_frame_last <= 1'b0;
    end else if (input_valid && t_word.line == 3'd7) begin
      row_stripe_last <= t_word.stripe_last;
      row_frame_last <= t_word.frame_last;
    end
  end

  // LANE RESULTS
  logic signed [12:0] lane_result [LANES];

  // TRANSPOSE BUFFER
  // One block of storage. Orientation alternates by block, so row r of a
  // block lands where column r of the block before was read one slot earlier.
  logic signed [12:0] transpose [8][8];
  logic               row_write;

  assign row_write = advance && row_slot && phase == 3'd7;

  for (genvar i = 0; i < 8; i++) begin : g_transpose_row
    for (genvar j = 0; j < 8; j++) begin : g_transpose_entry
      logic write_normal;
      logic write_swapped;

      assign write_normal = !orientation_write && row_line == 3'(i);
      assign write_swapped = orientation_write && row_line == 3'(j);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          transpose[i][j] <= '0;
        else if (row_write && (write_normal || write_swapped))
          transpose[i][j] <= write_normal ? lane_result[j] : lane_result[i];
      end
    end
  end

  // COLUMN SEQUENCER
  logic       block_complete;
  logic [2:0] column_next;
  logic [2:0] column_loaded;
  logic       column_load;

  assign block_complete = row_write && row_line == 3'd7;
  assign column_load = advance && column_run && phase == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      column_run <= 1'b0;
    else if (block_complete || (column_load && column_next == 3'd7))
      column_run <= block_complete;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      column_next <= '0;
    else if (block_complete || column_load)
      column_next <= block_complete ? 3'd0 : column_next + 3'd1;
  end

  // One-hot column selects, split by orientation, keep the buffer read flat.
  logic [7:0] select_normal;
  logic [7:0] select_swapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_normal <= '0;
      select_swapped <= '0;
    end else if (block_complete || column_load) begin
      select_normal <= block_complete ? {7'd0, !orientation_write} : {select_normal[6:0], 1'b0};
      select_swapped <= block_complete ? {7'd0, orientation_write} : {select_swapped[6:0], 1'b0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_block <= '0;
      column_scale <= '0;
      column_path_first <= 1'b0;
      column_stripe_first <= 1'b0;
      column_stripe_last <= 1'b0;
      column_frame_last <= 1'b0;
    end else if (block_complete) begin
      column_block <= row_block;
      column_scale <= row_scale;
      column_path_first <= row_path_first;
      column_stripe_first <= row_stripe_first;
      column_stripe_last <= row_stripe_last;
      column_frame_last <= row_frame_last;
    end
  end

  // COLUMN BUTTERFLY
  logic signed [12:0] column_read [8];
  logic signed [13:0] column_even [4];
  logic signed [13:0] column_odd [4];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      column_read[r] = '0;
      for (int c = 0; c < 8; c++)
        column_read[r] = column_read[r] | ({13{select_normal[c]}} & transpose[r][c]) | ({13{select_swapped[c]}} & transpose[c][r]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        column_even[k] <= '0;
        column_odd[k] <= '0;
      end
      column_loaded <= '0;
    end else if (column_load) begin
      for (int k = 0; k < 4; k++) begin
        column_even[k] <= 14'(column_read[k]) + 14'(column_read[7-k]);
        column_odd[k] <= 14'(column_read[k]) - 14'(column_read[7-k]);
      end
      column_loaded <= column_next;
    end
  end

  // COLUMN SLOT AND OUTPUT TIMING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      column_slot <= 1'b0;
    else if (advance && phase == 3'd0)
      column_slot <= column_run;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      column_tail <= 1'b0;
    else if (advance && (phase == 3'd0 || phase == 3'd2))
      column_tail <= phase == 3'd0 && column_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      column_index <= '0;
    else if (advance && phase == 3'd0 && column_slot)
      column_index <= column_loaded;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      column_valid <= 1'b0;
    else if (advance && (column_tail || column_valid))
      column_valid <= column_tail && phase == 3'd2;
  end

  assign column_pending = column_run || column_slot || column_tail;

  // LANES
  // Round 0 (phases 1 to 4) takes the row on lanes 0 to 7 and the first
  // column outputs on lanes 8 and up. Round 1 (phases 5 to 0) takes the
  // remaining column outputs from lane 0 up.
  logic       round0;
  logic [1:0] step;

  assign round0 = phase >= 3'd1 && phase <= 3'd4;
  assign step = 2'(phase + 3'd3);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int ROUND0_OUTPUT = (l < 8) ? l : l - 8;
    localparam int ROUND1_OUTPUT = LANES - 8 + l;
    localparam bit ROUND0_COLUMN = l >= 8;
    localparam bit HAS_ROUND1 = l < 16 - LANES;

    logic               load;
    logic               column;
    logic [2:0]         output_index;
    logic signed [13:0] row_data;
    logic signed [13:0] column_data;
    logic signed [13:0] data;
    logic signed [7:0]  coefficient;

    always_comb begin
      if (round0) begin
        column = ROUND0_COLUMN;
        output_index = 3'(ROUND0_OUTPUT);
        load = ROUND0_COLUMN ? column_slot : row_slot;
      end else begin
        column = 1'b1;
        output_index = 3'(ROUND1_OUTPUT);
        load = HAS_ROUND1 && column_slot;
      end
    end

    assign row_data = output_index[0] ? 14'(row_odd[step]) : 14'(row_even[step]);
    assign column_data = output_index[0] ? column_odd[step] : column_even[step];
    assign data = column ? column_data : row_data;
    assign coefficient = MATRIX[output_index][step];

    venc_dct_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .advance     (advance),
      .load        (load),
      .first       (step == 2'd0),
      .last        (step == 2'd3),
      .column      (column),
      .data        (data),
      .coefficient (coefficient),
      .result      (lane_result[l])
    );
  end

  // COLUMN OUTPUT
  // Outputs below LANES - 8 were resolved in round 0 and wait in their lanes.
  for (genvar v = 0; v < 8; v++) begin : g_column_coef
    localparam int LANE = (v < LANES - 8) ? v + 8 : v - (LANES - 8);

    assign column_coef[v] = lane_result[LANE][11:0];
  end

endmodule
