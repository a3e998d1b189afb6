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

  if (LANES < 7 || LANES > 12) begin : g_lanes_check
    $error("venc_dct: TRANSFORM_LANES must be 7 to 12");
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
  logic stream_busy;

  // Stream engine state below 8 lanes
  logic [5:0] engine_cycle;
  logic       engine_step;
  logic       row_present;
  logic       column_present;

  assign active = t_valid || row_slot || column_run || column_slot || column_tail || column_valid || stream_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      unit_enable <= 1'b0;
    else
      unit_enable <= active;
  end

  // SLOT PHASE
  // A word always arrives in phase 0, so the counter restarts there.
  logic [2:0] phase;

  if (LANES >= 8) begin : g_slot_phase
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
  end else begin : g_no_slot_phase
    assign phase = '0;
    assign row_slot = 1'b0;
  end

  // ROW BUTTERFLY
  // The level shift cancels in the differences and is -256 in the sums.
  logic signed [8:0] row_even [4];
  logic signed [8:0] row_odd [4];
  logic [2:0]        row_line;
  logic              row_load;
  logic [63:0]       row_samples;
  logic [2:0]        row_source_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        row_even[k] <= '0;
        row_odd[k] <= '0;
      end
      row_line <= '0;
    end else if (row_load) begin
      for (int k = 0; k < 4; k++) begin
        row_even[k] <= 9'(10'(row_samples[8*k +: 8]) + 10'(row_samples[8*(7-k) +: 8]) - 10'd256);
        row_odd[k] <= 9'(10'(row_samples[8*k +: 8]) - 10'(row_samples[8*(7-k) +: 8]));
      end
      row_line <= row_source_line;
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
  logic [2:0]         transpose_line;
  logic               transpose_orientation;
  logic signed [12:0] row_value [8];

  for (genvar i = 0; i < 8; i++) begin : g_transpose_row
    for (genvar j = 0; j < 8; j++) begin : g_transpose_entry
      logic write_normal;
      logic write_swapped;

      assign write_normal = !transpose_orientation && transpose_line == 3'(i);
      assign write_swapped = transpose_orientation && transpose_line == 3'(j);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          transpose[i][j] <= '0;
        else if (row_write && (write_normal || write_swapped))
          transpose[i][j] <= write_normal ? row_value[j] : row_value[i];
      end
    end
  end

  // COLUMN SEQUENCER
  logic       block_complete;
  logic [2:0] column_next;
  logic [2:0] column_loaded;
  logic       column_load;

  assign block_complete = row_write && transpose_line == 3'd7;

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
      select_normal <= block_complete ? {7'd0, !transpose_orientation} : {select_normal[6:0], 1'b0};
      select_swapped <= block_complete ? {7'd0, transpose_orientation} : {select_swapped[6:0], 1'b0};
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
    end else if (column_load) begin
      for (int k = 0; k < 4; k++) begin
        column_even[k] <= 14'(column_read[k]) + 14'(column_read[7-k]);
        column_odd[k] <= 14'(column_read[k]) - 14'(column_read[7-k]);
      end
    end
  end

  // COLUMN SLOT AND OUTPUT TIMING
  if (LANES >= 8) begin : g_slot_output
    assign row_load = input_valid;
    assign row_samples = t_word.samples;
    assign row_source_line = t_word.line;
    assign row_write = advance && row_slot && phase == 3'd7;
    assign transpose_line = row_line;
    assign transpose_orientation = orientation_write;
    assign column_load = advance && column_run && phase == 3'd0;
    assign stream_busy = 1'b0;
    assign engine_cycle = '0;
    assign engine_step = 1'b0;
    assign row_present = 1'b0;
    assign column_present = 1'b0;

    for (genvar j = 0; j < 8; j++) begin : g_row_value
      assign row_value[j] = lane_result[j];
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

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        column_loaded <= '0;
      else if (column_load)
        column_loaded <= column_next;
    end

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
  end

  // LANES
  // Round 0 (phases 1 to 4) takes the row on lanes 0 to 7 and the first
  // column outputs on lanes 8 and up. Round 1 (phases 5 to 0) takes the
  // remaining column outputs from lane 0 up.
  logic       round0;
  logic [1:0] step;

  if (LANES >= 8) begin : g_slot_step
    assign round0 = phase >= 3'd1 && phase <= 3'd4;
    assign step = 2'(phase + 3'd3);
  end else begin : g_stream_step
    assign round0 = 1'b0;
    assign step = engine_cycle[1:0];
  end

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

    if (LANES >= 8) begin : g_slot_job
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
    end else begin : g_stream_job
      // Job 7R + l of the frame, where row v takes jobs 16v to 16v+7 and column v the next eight.
      logic [6:0] job;

      assign job = 7'(7 * engine_cycle[5:2] + l);
      assign column = job[3];
      assign output_index = job[2:0];
      assign load = engine_step && (job[3] ? column_present : row_present);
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
  if (LANES >= 8) begin : g_slot_coef
    for (genvar v = 0; v < 8; v++) begin : g_column_coef
      localparam int LANE = (v < LANES - 8) ? v + 8 : v - (LANES - 8);

      assign column_coef[v] = lane_result[LANE][11:0];
    end
  end

  // STREAM ENGINE
  // Below 8 lanes the lanes run a 64-cycle frame of 16 rounds and 112 jobs,
  // seven virtual slots of one row and one column each. Rows wait in a queue
  // and finished columns in a second one. Columns leave on a fixed schedule,
  // column u of block b 72b + 9u cycles after column 0 of the MB's block 0.
  if (LANES < 8) begin : g_stream
    localparam int ROW_DEPTH = 7;             // rows waiting for the lanes
    localparam int COLUMN_DEPTH = 5;          // columns waiting for their release
    localparam int RELEASE_DEPTH = 2;         // blocks waiting for their release
    localparam int COLUMN_DELAY = 117;        // line 0 of block b to its column 0, less 8b

    typedef struct packed {
      logic        orientation;
      logic [2:0]  line;
      logic [63:0] samples;
    } queued_row_t;

    typedef struct packed {
      logic [7:0] start;
      logic [1:0] block;
      logic [7:0] scale;
      logic [3:0] flags;                      // frame_last, stripe_last, stripe_first, path_first
    } release_t;

    // ROW QUEUE
    // Rows enter in their arrival cycle, before the unit gate opens.
    queued_row_t                     row_queue [ROW_DEPTH];
    logic [$clog2(ROW_DEPTH+1)-1:0]  row_count;
    logic                            row_push;
    logic                            row_pop;
    queued_row_t                     row_entry;

    assign row_push = input_valid;
    assign row_entry.orientation = (t_word.line == 3'd0) ? !orientation_write : orientation_write;
    assign row_entry.line = t_word.line;
    assign row_entry.samples = t_word.samples;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < ROW_DEPTH; i++)
          row_queue[i] <= '0;
        row_count <= '0;
      end else if (row_push || row_pop) begin
        for (int i = 0; i < ROW_DEPTH; i++) begin
          if (row_push && i == int'(row_count) - int'(row_pop))
            row_queue[i] <= row_entry;
          else if (row_pop && i < ROW_DEPTH - 1)
            row_queue[i] <= row_queue[i + 1];
        end
        row_count <= row_count + row_push - row_pop;
      end
    end

    a_row_room : assert property (@(posedge clk) disable iff (!rst_n) row_push |-> (int'(row_count) < ROW_DEPTH || row_pop));

    // ENGINE FRAME
    // The frame stops at cycle 63 only after a frame without work, so the
    // results of the last jobs are always collected.
    logic row_decision;
    logic column_decision;
    logic row_capture;
    logic row_finish;
    logic column_capture;
    logic column_finish;
    logic frame_work;
    logic engine_run;
    logic [2:0] row_first_lane;
    logic [2:0] column_first_lane;

    assign engine_run = engine_cycle != 6'd63 || row_count != '0 || column_run || frame_work;
    assign engine_step = advance && unit_enable && engine_run;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        engine_cycle <= 6'd63;
      else if (engine_step)
        engine_cycle <= engine_cycle + 6'd1;
    end

    // Decisions fall in the last cycle before a slot's first round, and
    // results of that round are complete 7 cycles later, those of the second
    // round 11 cycles later.
    always_comb begin
      row_decision = 1'b1;
      row_first_lane = '0;
      case (engine_cycle)
        6'd63: row_first_lane = 3'd0;
        6'd7:  row_first_lane = 3'd2;
        6'd15: row_first_lane = 3'd4;
        6'd23: row_first_lane = 3'd6;
        6'd35: row_first_lane = 3'd1;
        6'd43: row_first_lane = 3'd3;
        6'd51: row_first_lane = 3'd5;
        default: row_decision = 1'b0;
      endcase
    end

    always_comb begin
      column_decision = 1'b1;
      column_first_lane = '0;
      case (engine_cycle)
        6'd3:  column_first_lane = 3'd1;
        6'd11: column_first_lane = 3'd3;
        6'd19: column_first_lane = 3'd5;
        6'd31: column_first_lane = 3'd0;
        6'd39: column_first_lane = 3'd2;
        6'd47: column_first_lane = 3'd4;
        6'd55: column_first_lane = 3'd6;
        default: column_decision = 1'b0;
      endcase
    end

    assign row_capture = engine_cycle == 6'd6 || engine_cycle == 6'd14 || engine_cycle == 6'd22 || engine_cycle == 6'd30
                      || engine_cycle == 6'd42 || engine_cycle == 6'd50 || engine_cycle == 6'd58;
    assign row_finish = engine_cycle == 6'd10 || engine_cycle == 6'd18 || engine_cycle == 6'd26 || engine_cycle == 6'd34
                     || engine_cycle == 6'd46 || engine_cycle == 6'd54 || engine_cycle == 6'd62;
    assign column_capture = engine_cycle == 6'd10 || engine_cycle == 6'd18 || engine_cycle == 6'd26 || engine_cycle == 6'd38
                         || engine_cycle == 6'd46 || engine_cycle == 6'd54 || engine_cycle == 6'd62;
    assign column_finish = engine_cycle == 6'd14 || engine_cycle == 6'd22 || engine_cycle == 6'd30 || engine_cycle == 6'd42
                        || engine_cycle == 6'd50 || engine_cycle == 6'd58 || engine_cycle == 6'd2;

    // SLOT DECISIONS
    // A column of the block before always pairs with a row of the same or a
    // higher index, so a row never overwrites a column still to be read.
    logic       row_orientation;
    logic [2:0] row_lane;
    logic [2:0] column_lane;

    assign row_pop = engine_step && row_decision && row_count != '0;
    assign row_load = row_pop;
    assign row_samples = row_queue[0].samples;
    assign row_source_line = row_queue[0].line;
    assign column_load = engine_step && column_decision && column_run;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        row_present <= 1'b0;
        row_orientation <= 1'b0;
        row_lane <= '0;
      end else if (engine_step && row_decision) begin
        row_present <= row_count != '0;
        row_orientation <= row_queue[0].orientation;
        row_lane <= row_first_lane;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_present <= 1'b0;
        column_lane <= '0;
      end else if (engine_step && column_decision) begin
        column_present <= column_run;
        column_lane <= column_first_lane;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        frame_work <= 1'b0;
      else if (engine_step && engine_cycle == 6'd63)
        frame_work <= row_count != '0;
      else if (engine_step && (row_pop || column_load))
        frame_work <= 1'b1;
    end

    // Lane results by job position, so a slot's outputs from its first lane on need no wrap of the index.
    logic signed [12:0] lane_wrap [14];

    for (genvar k = 0; k < 14; k++) begin : g_lane_wrap
      assign lane_wrap[k] = lane_result[k % 7];
    end

    // ROW COLLECTION
    // The results of a row's first round are kept until its second round
    // ends, and the row is written into the transpose buffer straight from
    // the lanes then, because a column of this block may be read 1 cycle later.
    logic signed [12:0] row_kept [7];
    logic               kept_row_present;
    logic               kept_orientation;
    logic [2:0]         kept_line;
    logic [2:0]         kept_row_lane;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int u = 0; u < 7; u++)
          row_kept[u] <= '0;
        kept_row_present <= 1'b0;
        kept_orientation <= 1'b0;
        kept_line <= '0;
        kept_row_lane <= '0;
      end else if (engine_step && row_capture) begin
        for (int u = 0; u < 7; u++)
          row_kept[u] <= lane_wrap[int'(row_lane) + u];
        kept_row_present <= row_present;
        kept_orientation <= row_orientation;
        kept_line <= row_line;
        kept_row_lane <= row_lane;
      end
    end

    for (genvar u = 0; u < 8; u++) begin : g_row_value
      if (u < 7) begin : g_kept
        assign row_value[u] = (u < 7 - int'(kept_row_lane)) ? row_kept[u] : lane_wrap[u + int'(kept_row_lane)];
      end else begin : g_late
        assign row_value[u] = lane_wrap[int'(kept_row_lane)];
      end
    end

    assign row_write = engine_step && row_finish && kept_row_present;
    assign transpose_line = kept_line;
    assign transpose_orientation = kept_orientation;

    // COLUMN COLLECTION
    logic [11:0] column_kept [7];
    logic        kept_column_present;
    logic [2:0]  kept_column_lane;
    logic [7:0][11:0] column_done;
    logic        column_push;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < 7; i++)
          column_kept[i] <= '0;
        kept_column_present <= 1'b0;
        kept_column_lane <= '0;
      end else if (engine_step && column_capture) begin
        for (int i = 0; i < 7; i++)
          column_kept[i] <= lane_wrap[int'(column_lane) + i][11:0];
        kept_column_present <= column_present;
        kept_column_lane <= column_lane;
      end
    end

    for (genvar i = 0; i < 8; i++) begin : g_column_done
      if (i < 7) begin : g_kept
        assign column_done[i] = (i < 7 - int'(kept_column_lane)) ? column_kept[i] : lane_wrap[i + int'(kept_column_lane)][11:0];
      end else begin : g_late
        assign column_done[i] = lane_wrap[int'(kept_column_lane)][11:0];
      end
    end

    assign column_push = engine_step && column_finish && kept_column_present;

    // COLUMN QUEUE
    // The head register drives the column interface.
    logic [7:0][11:0]                  column_queue [COLUMN_DEPTH];
    logic [$clog2(COLUMN_DEPTH+1)-1:0] column_count;
    logic                              column_pop;

    assign column_pop = advance && column_valid;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < COLUMN_DEPTH; i++)
          column_queue[i] <= '0;
        column_count <= '0;
      end else if (column_push || column_pop) begin
        for (int i = 0; i < COLUMN_DEPTH; i++) begin
          if (column_push && i == int'(column_count) - int'(column_pop))
            column_queue[i] <= column_done;
          else if (column_pop && i < COLUMN_DEPTH - 1)
            column_queue[i] <= column_queue[i + 1];
        end
        column_count <= column_count + column_push - column_pop;
      end
    end

    assign column_coef = column_queue[0];

    a_column_room : assert property (@(posedge clk) disable iff (!rst_n) column_push |-> (int'(column_count) < COLUMN_DEPTH || column_pop));
    a_column_ready : assert property (@(posedge clk) disable iff (!rst_n) column_pop |-> column_count != '0);

    // RELEASE TIME
    // Counts the advance cycles in which the unit works, from the arrival
    // cycle on, so every delay below is in advance cycles.
    logic [7:0] release_time;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        release_time <= '0;
      else if (advance && (unit_enable || t_valid))
        release_time <= release_time + 8'd1;
    end

    // RELEASE QUEUE
    // A block enters one cycle after its line 7, when the row fields hold the
    // whole block. Its line 0 arrived 57 cycles before.
    release_t                            release_queue [RELEASE_DEPTH];
    logic [$clog2(RELEASE_DEPTH+1)-1:0]  release_count;
    logic                                release_enter;
    logic                                release_push;
    logic                                release_due;
    logic                                release_start;
    logic                                release_next;
    logic                                release_active;
    logic [3:0]                          release_wait;
    release_t                            release_entry;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        release_enter <= 1'b0;
      else if (advance)
        release_enter <= input_valid && t_word.line == 3'd7;
    end

    assign release_push = release_enter && advance;
    assign release_entry.start = 8'(release_time + 8'(COLUMN_DELAY - 58) + {3'd0, row_block, 3'd0});
    assign release_entry.block = row_block;
    assign release_entry.scale = row_scale;
    assign release_entry.flags = {row_frame_last, row_stripe_last, row_stripe_first, row_path_first};

    assign release_due = release_count != '0 && release_queue[0].start == release_time;
    assign release_start = advance && !release_active && release_due;
    assign release_next = advance && release_active && release_wait == 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < RELEASE_DEPTH; i++)
          release_queue[i] <= '0;
        release_count <= '0;
      end else if (release_push || release_start) begin
        for (int i = 0; i < RELEASE_DEPTH; i++) begin
          if (release_push && i == int'(release_count) - int'(release_start))
            release_queue[i] <= release_entry;
          else if (release_start && i < RELEASE_DEPTH - 1)
            release_queue[i] <= release_queue[i + 1];
        end
        release_count <= release_count + release_push - release_start;
      end
    end

    a_release_room : assert property (@(posedge clk) disable iff (!rst_n) release_push |-> (int'(release_count) < RELEASE_DEPTH || release_start));
    a_release_free : assert property (@(posedge clk) disable iff (!rst_n) (advance && release_due) |-> !release_active);

    // COLUMN RELEASE
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        release_active <= 1'b0;
        release_wait <= '0;
      end else if (release_start) begin
        release_active <= 1'b1;
        release_wait <= 4'd8;
      end else if (advance && release_active) begin
        release_active <= !(release_next && column_index == 3'd6);
        release_wait <= (release_wait == 4'd0) ? 4'd8 : release_wait - 4'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        column_valid <= 1'b0;
      else if (advance)
        column_valid <= release_start || release_next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        column_index <= '0;
      else if (release_start || release_next)
        column_index <= release_start ? 3'd0 : column_index + 3'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_block <= '0;
        column_scale <= '0;
        column_path_first <= 1'b0;
        column_stripe_first <= 1'b0;
        column_stripe_last <= 1'b0;
        column_frame_last <= 1'b0;
      end else if (release_start) begin
        column_block <= release_queue[0].block;
        column_scale <= release_queue[0].scale;
        {column_frame_last, column_stripe_last, column_stripe_first, column_path_first} <= release_queue[0].flags;
      end
    end

    assign column_pending = release_count != '0 || release_active;
    assign column_slot = 1'b0;
    assign column_tail = 1'b0;
    assign stream_busy = row_count != '0 || engine_run || column_count != '0 || release_enter || column_pending;
  end

endmodule
