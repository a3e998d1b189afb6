// Predictive path front end: input words, neighbour storage, REC memory and sample order.
module venc_predict
  import venc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        advance,

  // READ STREAM
  input  read_word_t  p_word,
  input  logic        p_valid,

  // REC MEMORY
  output logic        rec_men,
  output logic        rec_wen,
  output logic        rec_ren,
  output logic [8:0]  rec_addr,
  output logic [63:0] rec_din,
  input  logic [63:0] rec_dout,

  // CTX MEMORY
  output logic        ctx_rd_en,
  output logic [7:0]  ctx_rd_addr,
  input  logic [31:0] ctx_rd_data,
  output logic        ctx_wr_en,
  output logic [7:0]  ctx_wr_addr,
  output logic [31:0] ctx_wr_data,

  // CODER
  output logic        code_valid,
  output logic [7:0]  code_mapped,
  output logic [3:0]  code_k,
  output logic [1:0]  code_near,
  output logic        code_stripe_first,
  output logic        code_stripe_last,
  output logic        code_frame_last,
  output logic        active
);

  // Advance cycles after an MB's first word: REC reads, their loads and the
  // first sample. Reads sit two cycles apart so that a freeze between a read
  // and its load never lets the next read overwrite the captured data.
  localparam logic [4:0] READ_Y0 = 5'd2;
  localparam logic [4:0] READ_CB = 5'd6;
  localparam logic [4:0] READ_CR = 5'd8;
  localparam logic [4:0] READ_Y1 = 5'd10;
  localparam logic [4:0] READ_RIGHT_Y = 5'd14;
  localparam logic [4:0] READ_RIGHT_CB = 5'd16;
  localparam logic [4:0] READ_RIGHT_CR = 5'd18;
  localparam logic [4:0] FIRST_SAMPLE = 5'd21;

  // Line 7 goes to REC when these samples reach reconstruction
  localparam logic [7:0] WRITE_Y0_SAMPLE = 8'd247;
  localparam logic [7:0] WRITE_CB_SAMPLE = 8'd255;

  logic code_busy;
  logic work_pending;

  // ROOT GATE REQUEST
  assign active = p_valid | work_pending;

  // WORD INTAKE
  logic take;
  logic first_word;
  logic last_word;

  assign take = advance & p_valid;
  assign first_word = take && p_word.line == 3'd0 && p_word.block == BLOCK_Y0;
  assign last_word = take && p_word.line == 3'd7 && p_word.block == BLOCK_CR;

  // Two lines of Y0, Y1 and Cb are held, since the next line's word arrives
  // before the current line has used its last sample.
  logic [63:0] y0_word [2];
  logic [63:0] y1_word [2];
  logic [63:0] cb_word [2];
  logic [63:0] cr_word;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y0_word[bank] <= '0;
      end else if (take && p_word.block == BLOCK_Y0 && p_word.line[0] == bank[0]) begin
        y0_word[bank] <= p_word.samples;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y1_word[bank] <= '0;
      end else if (take && p_word.block == BLOCK_Y1 && p_word.line[0] == bank[0]) begin
        y1_word[bank] <= p_word.samples;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cb_word[bank] <= '0;
      end else if (take && p_word.block == BLOCK_CB && p_word.line[0] == bank[0]) begin
        cb_word[bank] <= p_word.samples;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cr_word <= '0;
    end else if (take && p_word.block == BLOCK_CR) begin
      cr_word <= p_word.samples;
    end
  end

  // ARRIVING MB
  logic [3:0] arrival_neighbours;   // {up_right, up_left, up, left}
  logic [6:0] arrival_mb;
  logic [1:0] arrival_near;
  logic       arrival_stripe_first;
  logic       arrival_restart;
  logic       word_active;
  logic [4:0] word_cycle;
  logic       word_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_neighbours <= '0;
      arrival_mb <= '0;
      arrival_near <= '0;
      arrival_stripe_first <= 1'b0;
      arrival_restart <= 1'b0;
    end else if (first_word) begin
      arrival_neighbours <= p_word.neighbours;
      arrival_mb <= p_word.mb;
      arrival_near <= p_word.tag.near;
      arrival_stripe_first <= p_word.stripe_first;
      arrival_restart <= p_word.path_first;
    end
  end

  assign word_step = first_word | (advance & word_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_active <= 1'b0;
      word_cycle <= '0;
    end else if (word_step) begin
      word_active <= first_word | (word_cycle != FIRST_SAMPLE);
      word_cycle <= first_word ? 5'd1 : word_cycle + 5'd1;
    end
  end

  // REC READS
  logic       arrival_up;
  logic       arrival_up_right;
  logic       read_up;
  logic       read_right;
  logic       rec_read;
  logic [8:0] read_addr;

  assign arrival_up = arrival_neighbours[1];
  assign arrival_up_right = arrival_neighbours[3];
  assign read_up = arrival_up && (word_cycle == READ_Y0 || word_cycle == READ_CB || word_cycle == READ_CR || word_cycle == READ_Y1);
  assign read_right = arrival_up_right && (word_cycle == READ_RIGHT_Y || word_cycle == READ_RIGHT_CB || word_cycle == READ_RIGHT_CR);
  assign rec_read = advance & word_active & (read_up | read_right);

  always_comb begin
    case (word_cycle)
      READ_Y0:       read_addr = {arrival_mb, BLOCK_Y0};
      READ_CB:       read_addr = {arrival_mb, BLOCK_CB};
      READ_CR:       read_addr = {arrival_mb, BLOCK_CR};
      READ_Y1:       read_addr = {arrival_mb, BLOCK_Y1};
      READ_RIGHT_Y:  read_addr = {arrival_mb + 7'd1, BLOCK_Y0};
      READ_RIGHT_CB: read_addr = {arrival_mb + 7'd1, BLOCK_CB};
      default:       read_addr = {arrival_mb + 7'd1, BLOCK_CR};
    endcase
  end

  // ROW ABOVE
  // Loaded two advance cycles after each read. The previous MB's last column
  // moves to the above-left register first, since REC no longer holds it.
  logic [63:0] up_y0;
  logic [63:0] up_y1;
  logic [63:0] up_cb;
  logic [63:0] up_cr;
  logic [7:0]  up_left [3];
  logic [7:0]  up_right [3];
  logic        load_step;

  assign load_step = advance & word_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_y0 <= '0;
    end else if (load_step && arrival_up && word_cycle == READ_Y0 + 5'd2) begin
      up_y0 <= rec_dout;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_cb <= '0;
      up_left[1] <= '0;
    end else if (load_step && arrival_up && word_cycle == READ_CB + 5'd2) begin
      up_cb <= rec_dout;
      up_left[1] <= up_cb[63:56];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_cr <= '0;
      up_left[2] <= '0;
    end else if (load_step && arrival_up && word_cycle == READ_CR + 5'd2) begin
      up_cr <= rec_dout;
      up_left[2] <= up_cr[63:56];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_y1 <= '0;
      up_left[0] <= '0;
    end else if (load_step && arrival_up && word_cycle == READ_Y1 + 5'd2) begin
      up_y1 <= rec_dout;
      up_left[0] <= up_y1[63:56];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_right[0] <= '0;
    end else if (load_step && arrival_up_right && word_cycle == READ_RIGHT_Y + 5'd2) begin
      up_right[0] <= rec_dout[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_right[1] <= '0;
    end else if (load_step && arrival_up_right && word_cycle == READ_RIGHT_CB + 5'd2) begin
      up_right[1] <= rec_dout[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_right[2] <= '0;
    end else if (load_step && arrival_up_right && word_cycle == READ_RIGHT_CR + 5'd2) begin
      up_right[2] <= rec_dout[7:0];
    end
  end

  // CODING MB
  logic       sample_start;
  logic       sample_step;
  logic       sample_valid;
  logic [7:0] sample_index;
  logic [3:0] coding_neighbours;
  logic [6:0] coding_mb;
  logic [1:0] coding_near;
  logic       coding_stripe_first;
  logic       coding_restart;
  logic       coding_stripe_last;
  logic       coding_frame_last;

  assign sample_start = advance & word_active & (word_cycle == FIRST_SAMPLE);
  assign sample_step = sample_start | (advance & sample_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_index <= '0;
    end else if (sample_step) begin
      sample_valid <= sample_start | (sample_index != 8'd255);
      sample_index <= sample_start ? 8'd0 : sample_index + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coding_neighbours <= '0;
      coding_mb <= '0;
      coding_near <= '0;
      coding_stripe_first <= 1'b0;
      coding_restart <= 1'b0;
    end else if (sample_start) begin
      coding_neighbours <= arrival_neighbours;
      coding_mb <= arrival_mb;
      coding_near <= arrival_near;
      coding_stripe_first <= arrival_stripe_first;
      coding_restart <= arrival_restart;
    end
  end

  // The last word comes after this MB's first sample and before the next MB's.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coding_stripe_last <= 1'b0;
      coding_frame_last <= 1'b0;
    end else if (last_word) begin
      coding_stripe_last <= p_word.stripe_last;
      coding_frame_last <= p_word.frame_last;
    end
  end

  // NEIGHBOUR STORAGE
  logic [7:0] line_y [16];     // previous line of the MB, rewritten in place
  logic [7:0] line_cb [8];
  logic [7:0] line_cr [8];
  logic [7:0] left_y [8];      // last column of the previous MB, by line
  logic [7:0] left_cb [8];
  logic [7:0] left_cr [8];
  logic [7:0] left_above [3];  // left sample of the line above
  logic       rx_valid;
  logic [7:0] rx_index;
  logic [7:0] rx_value;
  logic       hold_valid;
  logic [7:0] hold_index;
  logic [7:0] hold_value;
  logic [1:0] hold_plane;
  logic [3:0] hold_column;
  logic       hold_last_column;

  // Reconstructions reach the storage one cycle late, which keeps the wide
  // fan-out off the reconstruction loop. Every reader is far enough behind.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (advance) begin
      hold_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_index <= '0;
      hold_value <= '0;
    end else if (rx_valid) begin
      hold_index <= rx_index;
      hold_value <= rx_value;
    end
  end

  assign hold_plane = hold_index[0] ? (hold_index[1] ? 2'd2 : 2'd1) : 2'd0;
  assign hold_column = hold_index[0] ? {1'b0, hold_index[4:2]} : hold_index[4:1];
  assign hold_last_column = hold_index[0] ? hold_index[4:2] == 3'd7 : hold_index[4:1] == 4'd15;

  logic store;

  assign store = advance & hold_valid;

  for (genvar column = 0; column < 16; column++) begin : g_line_y
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_y[column] <= '0;
      end else if (store && hold_plane == 2'd0 && hold_column == 4'(column)) begin
        line_y[column] <= hold_value;
      end
    end
  end

  for (genvar column = 0; column < 8; column++) begin : g_line_c
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_cb[column] <= '0;
      end else if (store && hold_plane == 2'd1 && hold_column == 4'(column)) begin
        line_cb[column] <= hold_value;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        line_cr[column] <= '0;
      end else if (store && hold_plane == 2'd2 && hold_column == 4'(column)) begin
        line_cr[column] <= hold_value;
      end
    end
  end

  for (genvar row = 0; row < 8; row++) begin : g_left
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        left_y[row] <= '0;
      end else if (store && hold_last_column && hold_plane == 2'd0 && hold_index[7:5] == 3'(row)) begin
        left_y[row] <= hold_value;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        left_cb[row] <= '0;
      end else if (store && hold_last_column && hold_plane == 2'd1 && hold_index[7:5] == 3'(row)) begin
        left_cb[row] <= hold_value;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        left_cr[row] <= '0;
      end else if (store && hold_last_column && hold_plane == 2'd2 && hold_index[7:5] == 3'(row)) begin
        left_cr[row] <= hold_value;
      end
    end
  end

  // NEIGHBOUR FETCH
  logic [2:0] row;
  logic [1:0] plane;
  logic [3:0] column;
  logic       last_column;
  logic       has_left;
  logic       has_up;
  logic       has_up_left;
  logic       has_up_right;
  logic [7:0] sample;
  logic [7:0] above [16];
  logic [7:0] up_row [16];
  logic [7:0] line_row [16];
  logic [7:0] left_sample;
  logic [7:0] above_b;
  logic [7:0] above_c;
  logic [7:0] above_d;
  logic       a_ok;
  logic       b_ok;
  logic       c_ok;
  logic       d_ok;
  logic [7:0] fetch_a;
  logic [7:0] fetch_b;
  logic [7:0] fetch_c;
  logic [7:0] fetch_d;
  logic       fetch_flat;

  assign row = sample_index[7:5];
  assign plane = sample_index[0] ? (sample_index[1] ? 2'd2 : 2'd1) : 2'd0;
  assign column = sample_index[0] ? {1'b0, sample_index[4:2]} : sample_index[4:1];
  assign last_column = sample_index[0] ? sample_index[4:2] == 3'd7 : sample_index[4:1] == 4'd15;
  assign has_left = coding_neighbours[0];
  assign has_up = coding_neighbours[1];
  assign has_up_left = coding_neighbours[2];
  assign has_up_right = coding_neighbours[3];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      case (plane)
        2'd0: begin
          up_row[i] = i < 8 ? up_y0[8 * i +: 8] : up_y1[8 * (i - 8) +: 8];
          line_row[i] = line_y[i];
        end
        2'd1: begin
          up_row[i] = up_cb[8 * (i % 8) +: 8];
          line_row[i] = line_cb[i % 8];
        end
        default: begin
          up_row[i] = up_cr[8 * (i % 8) +: 8];
          line_row[i] = line_cr[i % 8];
        end
      endcase
      above[i] = row == 3'd0 ? up_row[i] : line_row[i];
    end
  end

  always_comb begin
    case (plane)
      2'd0:    sample = column[3] ? y1_word[row[0]][8 * column[2:0] +: 8] : y0_word[row[0]][8 * column[2:0] +: 8];
      2'd1:    sample = cb_word[row[0]][8 * column[2:0] +: 8];
      default: sample = cr_word[8 * column[2:0] +: 8];
    endcase
  end

  always_comb begin
    case (plane)
      2'd0:    left_sample = left_y[row];
      2'd1:    left_sample = left_cb[row];
      default: left_sample = left_cr[row];
    endcase
  end

  assign above_b = above[column];
  assign above_c = column == 4'd0 ? (row == 3'd0 ? up_left[plane] : left_above[plane]) : above[column - 4'd1];
  assign above_d = last_column ? up_right[plane] : above[column + 4'd1];

  assign a_ok = column != 4'd0 || has_left;
  assign b_ok = row != 3'd0 || has_up;
  assign c_ok = row != 3'd0 ? a_ok : (column != 4'd0 ? has_up : has_up_left);
  assign d_ok = last_column ? row == 3'd0 && has_up_right : b_ok;

  // Edge rules
  always_comb begin
    fetch_flat = 1'b0;
    fetch_a = left_sample;
    fetch_b = above_b;
    fetch_c = above_c;
    fetch_d = d_ok ? above_d : above_b;
    if (!b_ok) begin
      fetch_flat = column != 4'd0;
      fetch_a = has_left ? left_sample : 8'd128;
      fetch_b = fetch_flat ? 8'd0 : fetch_a;
      fetch_c = fetch_b;
      fetch_d = fetch_b;
    end else if (!a_ok) begin
      fetch_a = above_b;
      fetch_c = above_b;
    end else if (!c_ok) begin
      fetch_c = left_sample;
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_left_above
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        left_above[index] <= '0;
      end else if (advance && sample_valid && column == 4'd0 && plane == 2'(index)) begin
        left_above[index] <= left_sample;
      end
    end
  end

  // SAMPLE REGISTER
  logic       f1_valid;
  logic [7:0] f1_index;
  logic [1:0] f1_near;
  logic [7:0] f1_ix;
  logic [7:0] f1_a;
  logic [7:0] f1_b;
  logic [7:0] f1_c;
  logic [7:0] f1_d;
  logic       f1_loop;
  logic       f1_flat;
  logic       f1_restart;
  logic       f1_stripe_first;
  logic       f1_stripe_last;
  logic       f1_frame_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else if (advance) begin
      f1_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_index <= '0;
      f1_near <= '0;
      f1_ix <= '0;
      f1_a <= '0;
      f1_b <= '0;
      f1_c <= '0;
      f1_d <= '0;
      f1_loop <= 1'b0;
      f1_flat <= 1'b0;
      f1_restart <= 1'b0;
      f1_stripe_first <= 1'b0;
      f1_stripe_last <= 1'b0;
      f1_frame_last <= 1'b0;
    end else if (advance && sample_valid) begin
      f1_index <= sample_index;
      f1_near <= coding_near;
      f1_ix <= sample;
      f1_a <= fetch_a;
      f1_b <= fetch_b;
      f1_c <= fetch_c;
      f1_d <= fetch_d;
      f1_loop <= column != 4'd0;
      f1_flat <= fetch_flat;
      f1_restart <= sample_index == 8'd0 && coding_restart;
      f1_stripe_first <= sample_index == 8'd0 && coding_stripe_first;
      f1_stripe_last <= sample_index == 8'd255 && coding_stripe_last;
      f1_frame_last <= sample_index == 8'd255 && coding_frame_last;
    end
  end

  // CODING PIPELINE
  venc_predict_code u_code (
    .clk               (clk),
    .rst_n             (rst_n),
    .advance           (advance),
    .f1_valid          (f1_valid),
    .f1_index          (f1_index),
    .f1_near           (f1_near),
    .f1_ix             (f1_ix),
    .f1_a              (f1_a),
    .f1_b              (f1_b),
    .f1_c              (f1_c),
    .f1_d              (f1_d),
    .f1_loop           (f1_loop),
    .f1_flat           (f1_flat),
    .f1_restart        (f1_restart),
    .f1_stripe_first   (f1_stripe_first),
    .f1_stripe_last    (f1_stripe_last),
    .f1_frame_last     (f1_frame_last),
    .ctx_rd_en         (ctx_rd_en),
    .ctx_rd_addr       (ctx_rd_addr),
    .ctx_rd_data       (ctx_rd_data),
    .ctx_wr_en         (ctx_wr_en),
    .ctx_wr_addr       (ctx_wr_addr),
    .ctx_wr_data       (ctx_wr_data),
    .rx_valid          (rx_valid),
    .rx_index          (rx_index),
    .rx_value          (rx_value),
    .code_valid        (code_valid),
    .code_mapped       (code_mapped),
    .code_k            (code_k),
    .code_near         (code_near),
    .code_stripe_first (code_stripe_first),
    .code_stripe_last  (code_stripe_last),
    .code_frame_last   (code_frame_last),
    .busy              (code_busy)
  );

  // REC WRITES
  // Line 7 is written from the line registers between its last
  // reconstruction and the next MB's first. The slots fall on cycles 3 to 5
  // of the 8-cycle slot, which the reads never use.
  logic [6:0]  write_mb;
  logic [1:0]  write_tail;     // Y1 and Cr follow the Cb write
  logic        write_y0;
  logic        write_cb;
  logic        write_y1;
  logic        write_cr;
  logic        rec_write;
  logic [63:0] word_y0;
  logic [63:0] word_y1;
  logic [63:0] word_cb;
  logic [63:0] word_cr;

  assign write_y0 = rx_valid && rx_index == WRITE_Y0_SAMPLE;
  assign write_cb = rx_valid && rx_index == WRITE_CB_SAMPLE;
  assign write_y1 = advance & write_tail[0];
  assign write_cr = advance & write_tail[1];
  assign rec_write = write_y0 | write_cb | write_y1 | write_cr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_mb <= '0;
    end else if (write_y0) begin
      write_mb <= coding_mb;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_tail <= '0;
    end else if (advance && (write_cb || write_tail != 2'd0)) begin
      write_tail <= {write_tail[0], write_cb};
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      word_y0[8 * i +: 8] = line_y[i];
      word_y1[8 * i +: 8] = line_y[i + 8];
      word_cb[8 * i +: 8] = line_cb[i];
      word_cr[8 * i +: 8] = line_cr[i];
    end
  end

  // REC PORT
  always_comb begin
    rec_men = rec_read | rec_write;
    rec_wen = rec_write;
    rec_ren = rec_read;
    rec_addr = read_addr;
    rec_din = word_cr;
    if (write_y0) begin
      rec_addr = {coding_mb, BLOCK_Y0};
      rec_din = word_y0;
    end else if (write_cb) begin
      rec_addr = {write_mb, BLOCK_CB};
      rec_din = word_cb;
    end else if (write_y1) begin
      rec_addr = {write_mb, BLOCK_Y1};
      rec_din = word_y1;
    end else if (write_cr) begin
      rec_addr = {write_mb, BLOCK_CR};
    end
  end

  assign work_pending = word_active | sample_valid | f1_valid | code_busy | hold_valid | write_tail != 2'd0;

  // A read and a write never share a cycle, by the slot phases above
  assert property (@(posedge clk) disable iff (!rst_n) !(rec_read && rec_write));

endmodule
