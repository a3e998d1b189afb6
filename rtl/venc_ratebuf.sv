// Rate buffer: RBUF as a circular word buffer, 64 to 32 bit unpack and the stream port.
module venc_ratebuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PACKER
  input  logic        pack_valid,
  input  logic [63:0] pack_word,
  input  logic        pack_frame_last,
  output logic        almost_full,

  // RBUF PORT
  output logic        rbuf_men,
  output logic        rbuf_wen,
  output logic        rbuf_ren,
  output logic [8:0]  rbuf_addr,
  output logic [63:0] rbuf_din,
  input  logic [63:0] rbuf_dout,

  // STREAM PORT
  output logic        out_valid,
  output logic        out_eof,
  output logic [31:0] out_data,
  input  logic        out_ready,

  output logic [9:0]  level,
  output logic        active
);

  // 17 words can still arrive once almost_full is up, 7 of them because the hold waits for the slot's end
  localparam logic [9:0] ALMOST_FULL_LEVEL = 10'd488;
  localparam int EOF_DEPTH = 3;

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic        read_issue;
  logic [9:0]  level_next;

  logic [8:0]  eof_address [EOF_DEPTH];
  logic [1:0]  eof_write;
  logic [1:0]  eof_read;
  logic [1:0]  eof_count;
  logic [1:0]  eof_count_next;
  logic        eof_push;
  logic        eof_match;
  logic [8:0]  eof_head;

  logic        read_sent;       // read issued at the last edge, captured at the next
  logic        read_sent_eof;
  logic        dout_full;       // rbuf_dout holds a word not yet landed
  logic        dout_eof;
  logic        land_valid;
  logic        land_half;       // low half goes next
  logic        land_eof;
  logic [63:0] land;
  logic [1:0]  words_next;

  logic        skid_valid;
  logic        skid_eof;
  logic [31:0] skid_data;
  logic        push;
  logic        push_low;
  logic        push_eof;
  logic [31:0] push_data;
  logic        output_free;

  // ROOT GATE REQUEST
  assign active = pack_valid | (level != 10'd0) | read_sent | dout_full | land_valid | skid_valid | out_valid;

  // RBUF PORT
  // A word goes into RBUF in the cycle after pack_valid, straight from the packer's
  // output register. Reads take only the cycles without a write.
  assign push = land_valid & ~skid_valid;
  assign push_low = push & land_half;
  assign words_next = 2'(read_sent) + 2'(dout_full) + 2'(land_valid) - 2'(push_low);
  assign read_issue = ~pack_valid & (level != 10'd0) & (words_next <= 2'd1);

  assign rbuf_men = pack_valid | read_issue;
  assign rbuf_wen = pack_valid;
  assign rbuf_ren = read_issue;
  assign rbuf_addr = pack_valid ? write_pointer : read_pointer;
  assign rbuf_din = pack_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (pack_valid) begin
      write_pointer <= write_pointer + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (read_issue) begin
      read_pointer <= read_pointer + 9'd1;
    end
  end

  assign level_next = level + 10'(pack_valid) - 10'(read_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
    end else if (pack_valid != read_issue) begin
      level <= level_next;
    end
  end

  // FRAME ENDS
  assign eof_push = pack_valid & pack_frame_last;
  assign eof_head = (eof_read == 2'd2) ? eof_address[2] : (eof_read == 2'd1) ? eof_address[1] : eof_address[0];
  assign eof_match = read_issue && (eof_count != 2'd0) && (eof_head == read_pointer);
  assign eof_count_next = eof_count + 2'(eof_push) - 2'(eof_match);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < EOF_DEPTH; i++) begin
        eof_address[i] <= '0;
      end
    end else begin
      for (int i = 0; i < EOF_DEPTH; i++) begin
        if (eof_push && eof_write == 2'(i)) begin
          eof_address[i] <= write_pointer;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eof_write <= '0;
    end else if (eof_push) begin
      eof_write <= (eof_write == 2'(EOF_DEPTH - 1)) ? 2'd0 : eof_write + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eof_read <= '0;
    end else if (eof_match) begin
      eof_read <= (eof_read == 2'(EOF_DEPTH - 1)) ? 2'd0 : eof_read + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eof_count <= '0;
    end else if (eof_push != eof_match) begin
      eof_count <= eof_count_next;
    end
  end

  // ALMOST FULL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      almost_full <= 1'b0;
    end else begin
      almost_full <= (level_next >= ALMOST_FULL_LEVEL) | (eof_count_next >= 2'd2);
    end
  end

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sent <= 1'b0;
      read_sent_eof <= 1'b0;
    end else begin
      read_sent <= read_issue;
      read_sent_eof <= eof_match;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_full <= 1'b0;
      dout_eof <= 1'b0;
    end else if (read_sent || dout_full) begin
      dout_full <= read_sent | (dout_full & land_valid & ~push_low);
      dout_eof <= read_sent ? read_sent_eof : dout_eof;
    end
  end

  // LANDING REGISTER
  logic land_load;

  assign land_load = dout_full & (~land_valid | push_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_half <= 1'b0;
      land_eof <= 1'b0;
    end else if (land_load || push) begin
      land_valid <= land_load | (land_valid & ~push_low);
      land_half <= land_load ? 1'b0 : ~land_half;
      land_eof <= land_load ? dout_eof : land_eof;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land <= '0;
    end else if (land_load) begin
      land <= rbuf_dout;
    end
  end

  assign push_data = land_half ? land[31:0] : land[63:32];
  assign push_eof = land_half & land_eof;

  // OUTPUT AND SKID REGISTERS
  // out_ready only loads these two stages, and the landing register sees the skid's state
  assign output_free = out_ready | ~out_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (output_free) begin
      out_valid <= skid_valid | push;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_eof <= 1'b0;
    end else if (output_free && (skid_valid || push)) begin
      out_data <= skid_valid ? skid_data : push_data;
      out_eof <= skid_valid ? skid_eof : push_eof;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_free || push) begin
      skid_valid <= ~output_free & push;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_eof <= 1'b0;
    end else if (~output_free && push) begin
      skid_data <= push_data;
      skid_eof <= push_eof;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) pack_valid |-> (level != 10'd512))
    else $error("venc_ratebuf: write into a full RBUF");
  assert property (@(posedge clk) disable iff (!rst_n) eof_push |-> (eof_count != 2'(EOF_DEPTH)))
    else $error("venc_ratebuf: frame end list overflow");

endmodule
