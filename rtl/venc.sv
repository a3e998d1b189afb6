// Region-of-interest video encoder, top level of the hard macro.
module venc
  import venc_pkg::*;
#(
  parameter int TRANSFORM_LANES = 8
) (
  // CORE CLOCK, RESET AND SCAN
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // PIXELS
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic        pix_sof,
  input  logic [15:0] pix_data,

  // MASK
  input  logic        msk_valid,
  output logic        msk_ready,
  input  logic        msk_sof,
  input  logic [31:0] msk_data,

  // COMPRESSED STREAM
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_eof,
  output logic [31:0] out_data,

  // APB
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // SRAM TEST
  input  logic        tst_en,
  input  logic [3:0]  tst_sel,
  input  logic [8:0]  tst_addr,
  input  logic        tst_men,
  input  logic        tst_wen,
  input  logic        tst_ren,
  input  logic [63:0] tst_din,
  input  logic [63:0] tst_bm,
  output logic [63:0] tst_dout
);

  // PATH LATENCIES
  // The predictive stream trails the transform stream by the difference of the two paths' latencies.
  localparam int LAT_DCT_QUANT = 106;
  localparam int LAT_HUFFMAN = 6;
  localparam int LAT_TRANSFORM = LAT_DCT_QUANT + LAT_HUFFMAN;
  localparam int LAT_PREDICT = 32;
  localparam int PRED_LAG = LAT_TRANSFORM - LAT_PREDICT;

  // RESETS
  logic        core_reset_req;
  logic        rst_test_n;
  logic        rst_core_n;
  logic        core_reset_in_n;

  venc_reset_sync u_reset_test (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_test_n)
  );

  // The SRAM test exit restarts the core through its own synchronizer
  assign core_reset_in_n = rst_n & ~core_reset_req;

  venc_reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (core_reset_in_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // CONFIGURATION AND STATUS
  logic [6:0]  cfg_frame_stripes;
  logic [1:0]  cfg_near_base;
  logic [7:0]  cfg_scale_base;
  logic        cfg_force_near;
  logic        cfg_force_scale;
  logic [19:0] cfg_rate_drain;
  logic [19:0] cfg_rate_target;
  logic [7:0]  cfg_scale_step;
  logic        sof_error;
  logic        input_stall;
  logic        linestore_busy;
  logic        frame_done;
  logic        stripe_done;
  logic [19:0] stripe_bits;
  logic [6:0]  stripe_index;
  logic        stripe_last;

  venc_apb u_apb (
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .rst_n             (rst_n),
    .core_rst_n        (rst_core_n),
    .test_mode         (test_mode),
    .sts_sof_error     (sof_error),
    .sts_busy          (linestore_busy),
    .sts_frame_done    (frame_done),
    .sts_stripe_done   (stripe_done),
    .sts_stripe_bits   (stripe_bits),
    .sts_input_stall   (input_stall),
    .cfg_frame_stripes (cfg_frame_stripes),
    .cfg_near_base     (cfg_near_base),
    .cfg_scale_base    (cfg_scale_base),
    .cfg_force_near    (cfg_force_near),
    .cfg_force_scale   (cfg_force_scale),
    .cfg_rate_drain    (cfg_rate_drain),
    .cfg_rate_target   (cfg_rate_target),
    .cfg_scale_step    (cfg_scale_step)
  );

  // SRAM TEST
  logic             bist_en;
  logic [8:0]       bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [8:0]       bist_addr;
  logic [63:0]      bist_din;
  logic [63:0]      bist_bm;
  logic             test_clock_on;
  logic             men_block;
  logic [6:0][63:0] macro_dout;   // captured read data of the 512x64 wrappers
  logic [31:0]      ctx_a_dout;
  logic [31:0]      ctx_b_dout;
  logic             test_stop;

  venc_sramtest u_sramtest (
    .clk            (clk),
    .rst_n          (rst_test_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .tst_en         (tst_en),
    .tst_sel        (tst_sel),
    .tst_addr       (tst_addr),
    .tst_men        (tst_men),
    .tst_wen        (tst_wen),
    .tst_ren        (tst_ren),
    .tst_din        (tst_din),
    .tst_bm         (tst_bm),
    .tst_dout       (tst_dout),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_bm        (bist_bm),
    .test_clock_on  (test_clock_on),
    .men_block      (men_block),
    .macro_dout     (macro_dout),
    .ctx_a_dout     (ctx_a_dout),
    .ctx_b_dout     (ctx_b_dout),
    .test_stop      (test_stop),
    .core_reset_req (core_reset_req)
  );

  // INTAKE
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_take;
  logic        mask_valid;
  logic [79:0] mask_bits;
  logic        mask_first;
  logic        mask_last;
  logic        mask_take;
  logic        measure_done;
  logic [3:0]  measure_group;
  logic [18:0] measure_masked;
  logic [18:0] measure_unmasked;

  venc_intake u_intake (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_sof           (pix_sof),
    .pix_data          (pix_data),
    .msk_valid         (msk_valid),
    .msk_ready         (msk_ready),
    .msk_sof           (msk_sof),
    .msk_data          (msk_data),
    .cfg_frame_stripes (cfg_frame_stripes),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_take         (word_take),
    .mask_valid        (mask_valid),
    .mask_bits         (mask_bits),
    .mask_first        (mask_first),
    .mask_last         (mask_last),
    .mask_take         (mask_take),
    .measure_done      (measure_done),
    .measure_group     (measure_group),
    .measure_masked    (measure_masked),
    .measure_unmasked  (measure_unmasked),
    .sof_error         (sof_error),
    .input_stall       (input_stall)
  );

  // LINE STORE
  logic             advance;
  logic [4:0]       bank_men;
  logic [4:0]       bank_wen;
  logic [4:0]       bank_ren;
  logic [4:0][8:0]  bank_addr;
  logic [4:0][63:0] bank_din;
  logic [4:0][63:0] bank_dout;
  read_word_t       t_word;
  logic             t_valid;
  read_word_t       p_word;
  logic             p_valid;
  stripe_tag_t      hdr_tag;
  logic [9:0]       hdr_level;
  logic [79:0]      hdr_mask;
  logic [6:0]       tag_stripe;
  logic             rate_ready;
  logic [1:0]       tag_near;
  logic [7:0]       tag_scale;
  logic [9:0]       tag_level;
  logic             slot_end;

  venc_linestore #(
    .TRANSFORM_LANES (TRANSFORM_LANES),
    .PRED_LAG        (PRED_LAG)
  ) u_linestore (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .word_valid        (word_valid),
    .word_data         (word_data),
    .word_take         (word_take),
    .mask_valid        (mask_valid),
    .mask_bits         (mask_bits),
    .mask_first        (mask_first),
    .mask_last         (mask_last),
    .mask_take         (mask_take),
    .bank_men          (bank_men),
    .bank_wen          (bank_wen),
    .bank_ren          (bank_ren),
    .bank_addr         (bank_addr),
    .bank_din          (bank_din),
    .bank_dout         (bank_dout),
    .t_word            (t_word),
    .t_valid           (t_valid),
    .p_word            (p_word),
    .p_valid           (p_valid),
    .hdr_tag           (hdr_tag),
    .hdr_level         (hdr_level),
    .hdr_mask          (hdr_mask),
    .tag_stripe        (tag_stripe),
    .rate_ready        (rate_ready),
    .tag_near          (tag_near),
    .tag_scale         (tag_scale),
    .tag_level         (tag_level),
    .slot_end          (slot_end),
    .frame_done        (frame_done),
    .busy              (linestore_busy)
  );

  // LINE STORE BANKS
  venc_sram_1p u_ls0 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .men           (bank_men[0]),
    .wen           (bank_wen[0]),
    .ren           (bank_ren[0]),
    .addr          (bank_addr[0]),
    .din           (bank_din[0]),
    .dout          (bank_dout[0]),
    .bist_en       (bist_en),
    .bist_men      (bist_men[0]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .test_clock_on (test_clock_on),
    .men_block     (men_block)
  );

  venc_sram_1p u_ls1 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .men           (bank_men[1]),
    .wen           (bank_wen[1]),
    .ren           (bank_ren[1]),
    .addr          (bank_addr[1]),
    .din           (bank_din[1]),
    .dout          (bank_dout[1]),
    .bist_en       (bist_en),
    .bist_men      (bist_men[1]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .test_clock_on (test_clock_on),
    .men_block     (men_block)
  );

  venc_sram_1p u_ls2 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .men           (bank_men[2]),
    .wen           (bank_wen[2]),
    .ren           (bank_ren[2]),
    .addr          (bank_addr[2]),
    .din           (bank_din[2]),
    .dout          (bank_dout[2]),
    .bist_en       (bist_en),
    .bist_men      (bist_men[2]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .test_clock_on (test_clock_on),
    .men_block     (men_block)
  );

  venc_sram_1p u_ls3 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .men           (bank_men[3]),
    .wen           (bank_wen[3]),
    .ren           (bank_ren[3]),
    .addr          (bank_addr[3]),
    .din           (bank_din[3]),
    .dout          (bank_dout[3]),
    .bist_en       (bist_en),
    .bist_men      (bist_men[3]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .test_clock_on (test_clock_on),
    .men_block     (men_block)
  );

  venc_sram_1p u_ls4 (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .men           (bank_men[4]),
    .wen           (bank_wen[4]),
    .ren           (bank_ren[4]),
    .addr          (bank_addr[4]),
    .din           (bank_din[4]),
    .dout          (bank_dout[4]),
    .bist_en       (bist_en),
    .bist_men      (bist_men[4]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .test_clock_on (test_clock_on),
    .men_block     (men_block)
  );

  // PREDICTIVE PATH
  logic        rec_men;
  logic        rec_wen;
  logic        rec_ren;
  logic [8:0]  rec_addr;
  logic [63:0] rec_din;
  logic [63:0] rec_dout;
  logic        ctx_rd_en;
  logic [7:0]  ctx_rd_addr;
  logic [31:0] ctx_rd_data;
  logic        ctx_wr_en;
  logic [7:0]  ctx_wr_addr;
  logic [31:0] ctx_wr_data;
  logic        code_valid;
  logic [7:0]  code_mapped;
  logic [3:0]  code_k;
  logic [1:0]  code_near;
  logic        code_stripe_first;
  logic        code_stripe_last;
  logic        code_frame_last;
  entry_t      predict_entry;
  logic        predict_entry_valid;

  venc_predict u_predict (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .p_word            (p_word),
    .p_valid           (p_valid),
    .rec_men           (rec_men),
    .rec_wen           (rec_wen),
    .rec_ren           (rec_ren),
    .rec_addr          (rec_addr),
    .rec_din           (rec_din),
    .rec_dout          (rec_dout),
    .ctx_rd_en         (ctx_rd_en),
    .ctx_rd_addr       (ctx_rd_addr),
    .ctx_rd_data       (ctx_rd_data),
    .ctx_wr_en         (ctx_wr_en),
    .ctx_wr_addr       (ctx_wr_addr),
    .ctx_wr_data       (ctx_wr_data),
    .code_valid        (code_valid),
    .code_mapped       (code_mapped),
    .code_k            (code_k),
    .code_near         (code_near),
    .code_stripe_first (code_stripe_first),
    .code_stripe_last  (code_stripe_last),
    .code_frame_last   (code_frame_last)
  );

  venc_sram_1p u_rec (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .men           (rec_men),
    .wen           (rec_wen),
    .ren           (rec_ren),
    .addr          (rec_addr),
    .din           (rec_din),
    .dout          (rec_dout),
    .bist_en       (bist_en),
    .bist_men      (bist_men[5]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .test_clock_on (test_clock_on),
    .men_block     (men_block)
  );

  venc_sram_2p u_ctx (
    .clk           (clk),
    .scan_en       (scan_en),
    .a_men         (ctx_rd_en),
    .a_wen         (1'b0),
    .a_ren         (ctx_rd_en),
    .a_addr        (ctx_rd_addr),
    .a_din         ('0),
    .a_dout        (ctx_rd_data),
    .b_men         (ctx_wr_en),
    .b_wen         (ctx_wr_en),
    .b_ren         (1'b0),
    .b_addr        (ctx_wr_addr),
    .b_din         (ctx_wr_data),
    .b_dout        (ctx_b_dout),
    .bist_en       (bist_en),
    .a_bist_men    (bist_men[7]),
    .b_bist_men    (bist_men[8]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr[7:0]),
    .bist_din      (bist_din[31:0]),
    .bist_bm       (bist_bm[31:0]),
    .test_clock_on (test_clock_on),
    .men_block     (men_block)
  );

  assign ctx_a_dout = ctx_rd_data;

  venc_golomb u_golomb (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .code_valid        (code_valid),
    .code_mapped       (code_mapped),
    .code_k            (code_k),
    .code_near         (code_near),
    .code_stripe_first (code_stripe_first),
    .code_stripe_last  (code_stripe_last),
    .code_frame_last   (code_frame_last),
    .entry             (predict_entry),
    .entry_valid       (predict_entry_valid)
  );

  // TRANSFORM PATH
  logic [7:0][11:0] column_coef;
  logic [2:0]       column_index;
  logic             column_valid;
  logic             column_pending;
  logic [1:0]       column_block;
  logic [7:0]       column_scale;
  logic             column_path_first;
  logic             column_stripe_first;
  logic             column_stripe_last;
  logic             column_frame_last;
  coef_t            coef;
  logic             coef_valid;
  entry_t           transform_entry;
  logic             transform_entry_valid;

  venc_dct #(
    .TRANSFORM_LANES (TRANSFORM_LANES)
  ) u_dct (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .t_word              (t_word),
    .t_valid             (t_valid),
    .column_coef         (column_coef),
    .column_index        (column_index),
    .column_valid        (column_valid),
    .column_pending      (column_pending),
    .column_block        (column_block),
    .column_scale        (column_scale),
    .column_path_first   (column_path_first),
    .column_stripe_first (column_stripe_first),
    .column_stripe_last  (column_stripe_last),
    .column_frame_last   (column_frame_last)
  );

  venc_quant #(
    .TRANSFORM_LANES (TRANSFORM_LANES)
  ) u_quant (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .advance             (advance),
    .column_coef         (column_coef),
    .column_index        (column_index),
    .column_valid        (column_valid),
    .column_pending      (column_pending),
    .column_block        (column_block),
    .column_scale        (column_scale),
    .column_path_first   (column_path_first),
    .column_stripe_first (column_stripe_first),
    .column_stripe_last  (column_stripe_last),
    .column_frame_last   (column_frame_last),
    .coef                (coef),
    .coef_valid          (coef_valid)
  );

  venc_huffman u_huffman (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .coef        (coef),
    .coef_valid  (coef_valid),
    .entry       (transform_entry),
    .entry_valid (transform_entry_valid)
  );

  // PACKER, RATE BUFFER AND RATE CONTROL
  logic        rbuf_almost_full;
  logic        pack_valid;
  logic [63:0] pack_word;
  logic        pack_frame_last;
  logic        rbuf_men;
  logic        rbuf_wen;
  logic        rbuf_ren;
  logic [8:0]  rbuf_addr;
  logic [63:0] rbuf_din;
  logic [63:0] rbuf_dout;
  logic [9:0]  rbuf_level;

  venc_packer u_packer (
    .clk                   (clk),
    .rst_n                 (rst_core_n),
    .scan_en               (scan_en),
    .transform_entry       (transform_entry),
    .transform_entry_valid (transform_entry_valid),
    .predict_entry         (predict_entry),
    .predict_entry_valid   (predict_entry_valid),
    .hdr_tag               (hdr_tag),
    .hdr_level             (hdr_level),
    .hdr_mask              (hdr_mask),
    .rbuf_almost_full      (rbuf_almost_full),
    .test_stop             (test_stop),
    .slot_end              (slot_end),
    .advance               (advance),
    .pack_valid            (pack_valid),
    .pack_word             (pack_word),
    .pack_frame_last       (pack_frame_last),
    .stripe_done           (stripe_done),
    .stripe_bits           (stripe_bits),
    .stripe_index          (stripe_index),
    .stripe_last           (stripe_last)
  );

  venc_ratebuf u_ratebuf (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .pack_valid      (pack_valid),
    .pack_word       (pack_word),
    .pack_frame_last (pack_frame_last),
    .almost_full     (rbuf_almost_full),
    .rbuf_men        (rbuf_men),
    .rbuf_wen        (rbuf_wen),
    .rbuf_ren        (rbuf_ren),
    .rbuf_addr       (rbuf_addr),
    .rbuf_din        (rbuf_din),
    .rbuf_dout       (rbuf_dout),
    .out_valid       (out_valid),
    .out_eof         (out_eof),
    .out_data        (out_data),
    .out_ready       (out_ready),
    .level           (rbuf_level)
  );

  venc_sram_1p u_rbuf (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .men           (rbuf_men),
    .wen           (rbuf_wen),
    .ren           (rbuf_ren),
    .addr          (rbuf_addr),
    .din           (rbuf_din),
    .dout          (rbuf_dout),
    .bist_en       (bist_en),
    .bist_men      (bist_men[6]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .test_clock_on (test_clock_on),
    .men_block     (men_block)
  );

  // SRAM TEST READ-BACK
  assign macro_dout = {rbuf_dout, rec_dout, bank_dout};

  venc_ratectl u_ratectl (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .measure_done     (measure_done),
    .measure_group    (measure_group),
    .measure_masked   (measure_masked),
    .measure_unmasked (measure_unmasked),
    .mask_bits        (mask_bits),
    .rbuf_level       (rbuf_level),
    .stripe_start     (mask_take),
    .rate_ready       (rate_ready),
    .tag_near         (tag_near),
    .tag_scale        (tag_scale),
    .tag_level        (tag_level),
    .cfg_near_base    (cfg_near_base),
    .cfg_scale_base   (cfg_scale_base),
    .cfg_force_near   (cfg_force_near),
    .cfg_force_scale  (cfg_force_scale),
    .cfg_rate_drain   (cfg_rate_drain),
    .cfg_rate_target  (cfg_rate_target),
    .cfg_scale_step   (cfg_scale_step)
  );

endmodule
