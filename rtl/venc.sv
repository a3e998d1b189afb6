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
  localparam int LAT_DCT_QUANT = (TRANSFORM_LANES < 8) ? 155 : 106;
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

  // ROOT CLOCK GATES
  // One gate per unit and one per SRAM clock, placed as a bank at the clock
  // entry. The enable registers are at the end of this file.
  logic       intake_clk;
  logic       linestore_clk;
  logic       predict_clk;
  logic       golomb_clk;
  logic       dct_clk;
  logic       quant_clk;
  logic       huffman_clk;
  logic       packer_clk;
  logic       ratebuf_clk;
  logic       ratectl_clk;
  logic       apb_clk;
  logic       sramtest_clk;
  logic [4:0] ls_clk;
  logic       rec_clk;
  logic       rbuf_clk;
  logic       ctx_clk;

  // Gate enables
  logic       intake_on;
  logic       linestore_on;
  logic       predict_on;
  logic       golomb_on;
  logic       dct_on;
  logic       quant_on;
  logic       huffman_on;
  logic       packer_on;
  logic       ratebuf_on;
  logic       ratectl_on;
  logic       apb_on;
  logic       sramtest_on;
  logic [4:0] ls_on;
  logic       rec_on;
  logic       rbuf_on;
  logic       ctx_on;

  // Requests of the units
  logic       intake_active;
  logic       linestore_active;
  logic       linestore_stored;
  logic       t_valid_next;
  logic       p_valid_next;
  logic       predict_active;
  logic       dct_active;
  logic       quant_active;
  logic       huffman_active;
  logic       packer_active;
  logic       ratebuf_active;
  logic       ratectl_active;
  logic       apb_active;
  logic       sramtest_busy;
  logic       linestore_request;
  logic       predict_request;
  logic       ratebuf_request;
  logic       test_request;

  venc_clock_gate u_root_intake (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (intake_on),
    .scan_en (scan_en),
    .gclk    (intake_clk)
  );

  venc_clock_gate u_root_linestore (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (linestore_on),
    .scan_en (scan_en),
    .gclk    (linestore_clk)
  );

  venc_clock_gate u_root_predict (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (predict_on),
    .scan_en (scan_en),
    .gclk    (predict_clk)
  );

  venc_clock_gate u_root_golomb (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (golomb_on),
    .scan_en (scan_en),
    .gclk    (golomb_clk)
  );

  venc_clock_gate u_root_dct (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (dct_on),
    .scan_en (scan_en),
    .gclk    (dct_clk)
  );

  venc_clock_gate u_root_quant (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (quant_on),
    .scan_en (scan_en),
    .gclk    (quant_clk)
  );

  venc_clock_gate u_root_huffman (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (huffman_on),
    .scan_en (scan_en),
    .gclk    (huffman_clk)
  );

  venc_clock_gate u_root_packer (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (packer_on),
    .scan_en (scan_en),
    .gclk    (packer_clk)
  );

  venc_clock_gate u_root_ratebuf (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (ratebuf_on),
    .scan_en (scan_en),
    .gclk    (ratebuf_clk)
  );

  venc_clock_gate u_root_ratectl (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (ratectl_on),
    .scan_en (scan_en),
    .gclk    (ratectl_clk)
  );

  venc_clock_gate u_root_apb (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (apb_on),
    .scan_en (scan_en),
    .gclk    (apb_clk)
  );

  venc_clock_gate u_root_sramtest (
    .clk     (clk),
    .rst_n   (rst_test_n),
    .enable  (sramtest_on),
    .scan_en (scan_en),
    .gclk    (sramtest_clk)
  );

  venc_clock_gate u_root_ls0 (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (ls_on[0]),
    .scan_en (scan_en),
    .gclk    (ls_clk[0])
  );

  venc_clock_gate u_root_ls1 (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (ls_on[1]),
    .scan_en (scan_en),
    .gclk    (ls_clk[1])
  );

  venc_clock_gate u_root_ls2 (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (ls_on[2]),
    .scan_en (scan_en),
    .gclk    (ls_clk[2])
  );

  venc_clock_gate u_root_ls3 (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (ls_on[3]),
    .scan_en (scan_en),
    .gclk    (ls_clk[3])
  );

  venc_clock_gate u_root_ls4 (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (ls_on[4]),
    .scan_en (scan_en),
    .gclk    (ls_clk[4])
  );

  venc_clock_gate u_root_rec (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (rec_on),
    .scan_en (scan_en),
    .gclk    (rec_clk)
  );

  venc_clock_gate u_root_rbuf (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (rbuf_on),
    .scan_en (scan_en),
    .gclk    (rbuf_clk)
  );

  venc_clock_gate u_root_ctx (
    .clk     (clk),
    .rst_n   (rst_core_n),
    .enable  (ctx_on),
    .scan_en (scan_en),
    .gclk    (ctx_clk)
  );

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
    .unit_clk          (apb_clk),
    .rst_n             (rst_n),
    .core_rst_n        (rst_core_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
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
    .cfg_scale_step    (cfg_scale_step),
    .core_busy         (apb_active)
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
    .unit_clk       (sramtest_clk),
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
    .core_reset_req (core_reset_req),
    .busy           (sramtest_busy)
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
  logic        measure_next;

  venc_intake u_intake (
    .clk               (clk),
    .unit_clk          (intake_clk),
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
    .measure_next      (measure_next),
    .measure_group     (measure_group),
    .measure_masked    (measure_masked),
    .measure_unmasked  (measure_unmasked),
    .sof_error         (sof_error),
    .input_stall       (input_stall),
    .active            (intake_active)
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
  logic             slot_end_run;

  venc_linestore #(
    .TRANSFORM_LANES (TRANSFORM_LANES),
    .PRED_LAG        (PRED_LAG)
  ) u_linestore (
    .clk               (linestore_clk),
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
    .t_valid_next      (t_valid_next),
    .p_word            (p_word),
    .p_valid           (p_valid),
    .p_valid_next      (p_valid_next),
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
    .busy              (linestore_busy),
    .active            (linestore_active),
    .stored            (linestore_stored)
  );

  // LINE STORE BANKS
  venc_sram_1p u_ls0 (
    .clk           (ls_clk[0]),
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
    .clk           (ls_clk[1]),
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
    .clk           (ls_clk[2]),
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
    .clk           (ls_clk[3]),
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
    .clk           (ls_clk[4]),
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
    .clk               (predict_clk),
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
    .code_frame_last   (code_frame_last),
    .active            (predict_active)
  );

  venc_sram_1p u_rec (
    .clk           (rec_clk),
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
    .clk           (ctx_clk),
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
    .clk               (golomb_clk),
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
    .clk                 (dct_clk),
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
    .column_frame_last   (column_frame_last),
    .active              (dct_active)
  );

  venc_quant #(
    .TRANSFORM_LANES (TRANSFORM_LANES)
  ) u_quant (
    .clk                 (quant_clk),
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
    .coef_valid          (coef_valid),
    .active              (quant_active)
  );

  venc_huffman u_huffman (
    .clk         (huffman_clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .advance     (advance),
    .coef        (coef),
    .coef_valid  (coef_valid),
    .entry       (transform_entry),
    .entry_valid (transform_entry_valid),
    .active      (huffman_active)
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
    .clk                   (packer_clk),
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
    .slot_end              (slot_end_run),
    .advance               (advance),
    .pack_valid            (pack_valid),
    .pack_word             (pack_word),
    .pack_frame_last       (pack_frame_last),
    .stripe_done           (stripe_done),
    .stripe_bits           (stripe_bits),
    .stripe_index          (stripe_index),
    .stripe_last           (stripe_last),
    .active                (packer_active)
  );

  venc_ratebuf u_ratebuf (
    .clk             (ratebuf_clk),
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
    .level           (rbuf_level),
    .active          (ratebuf_active)
  );

  venc_sram_1p u_rbuf (
    .clk           (rbuf_clk),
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
    .clk              (ratectl_clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .measure_done     (measure_done),
    .stripe_first     (mask_first),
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
    .cfg_scale_step   (cfg_scale_step),
    .active           (ratectl_active)
  );

  // ROOT GATE ENABLES
  // An enable is set in the cycle before its unit's first data, from the
  // registered valid of the unit upstream, and clears once the unit is empty.
  // A gate is open while its reset is asserted, and every enable resets to 1,
  // so that a reset leaves every gate able to open.

  // The line store also stays clocked while it holds unread words and while
  // any later stage holds data, so its slot phase stops only when the whole
  // encoder is empty, and no work in flight loses its 8-cycle alignment.
  assign linestore_request = linestore_active | linestore_stored | intake_on | predict_on | golomb_on | dct_on
                           | quant_on | huffman_on | packer_on | ratebuf_on;
  assign predict_request = predict_active | p_valid_next;
  assign ratebuf_request = ratebuf_active | packer_on;

  // The hold loads only at a slot end that the line store's gate passes. A
  // phase stopped at 7 would otherwise let the hold change between slots when
  // the packer wakes one cycle before the line store.
  assign slot_end_run = slot_end & linestore_on;

  // The test port opens its own gate from tst_en, and holds every SRAM clock
  // open from the start of entry to the end of exit.
  assign test_request = tst_en | sramtest_busy;

  // Where a unit has no early valid to offer, the unit downstream takes its
  // enable instead, since new data can leave a unit only at an edge that its
  // own gate passed. The rate buffer's level reaches the packer from the
  // buffer's own request, because an enable taken both ways between two
  // units would hold both gates open for good.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      intake_on <= 1'b1;
      linestore_on <= 1'b1;
      predict_on <= 1'b1;
      golomb_on <= 1'b1;
      dct_on <= 1'b1;
      quant_on <= 1'b1;
      huffman_on <= 1'b1;
      packer_on <= 1'b1;
      ratebuf_on <= 1'b1;
      ratectl_on <= 1'b1;
      apb_on <= 1'b1;
      ls_on <= '1;
      rec_on <= 1'b1;
      rbuf_on <= 1'b1;
      ctx_on <= 1'b1;
    end else begin
      intake_on <= intake_active;
      linestore_on <= linestore_request;
      predict_on <= predict_request;
      golomb_on <= code_valid | predict_entry_valid | predict_on;
      dct_on <= dct_active | t_valid_next;
      quant_on <= quant_active;
      huffman_on <= huffman_active | quant_on;
      packer_on <= packer_active | huffman_on | golomb_on | ratebuf_active | sramtest_on;
      ratebuf_on <= ratebuf_request;
      ratectl_on <= ratectl_active | measure_next;
      apb_on <= apb_active | intake_on | linestore_on | packer_on;
      ls_on <= {5{linestore_active | test_request}};
      rec_on <= predict_request | test_request;
      rbuf_on <= ratebuf_request | test_request;
      ctx_on <= predict_request | test_request;
    end
  end

  always_ff @(posedge clk or negedge rst_test_n) begin
    if (!rst_test_n)
      sramtest_on <= 1'b1;
    else
      sramtest_on <= test_request;
  end

  // CHECKS
  // A pixel offered while the intake sleeps is taken with pix_ready held high
  a_wake_ready : assert property (@(posedge clk) disable iff (!rst_core_n) (pix_ready && !intake_on) |=> pix_ready)
    else $error("venc: pix_ready fell at an intake wake-up");

  // No data reaches a unit or an SRAM whose root gate is closed
  a_intake_on : assert property (@(posedge clk) disable iff (!rst_core_n) ((pix_valid && pix_ready) || (msk_valid && msk_ready)) |=> intake_on)
    else $error("venc: port transfer with the intake gate closed");
  a_intake_take_on : assert property (@(posedge clk) disable iff (!rst_core_n) (word_take || mask_take) |-> intake_on)
    else $error("venc: line store take with the intake gate closed");
  a_linestore_on : assert property (@(posedge clk) disable iff (!rst_core_n) (word_valid || mask_valid) |-> linestore_on)
    else $error("venc: intake data with the line store gate closed");
  a_predict_on : assert property (@(posedge clk) disable iff (!rst_core_n) p_valid |-> predict_on)
    else $error("venc: predictive word with the predictive path gate closed");
  a_golomb_on : assert property (@(posedge clk) disable iff (!rst_core_n) code_valid |-> golomb_on)
    else $error("venc: mapped error with the Golomb coder gate closed");
  a_dct_on : assert property (@(posedge clk) disable iff (!rst_core_n) t_valid |-> dct_on)
    else $error("venc: transform word with the transform gate closed");
  a_quant_on : assert property (@(posedge clk) disable iff (!rst_core_n) column_valid |-> quant_on)
    else $error("venc: column with the quantizer gate closed");
  a_huffman_on : assert property (@(posedge clk) disable iff (!rst_core_n) coef_valid |-> huffman_on)
    else $error("venc: coefficient with the Huffman coder gate closed");
  a_packer_on : assert property (@(posedge clk) disable iff (!rst_core_n)
                                 (transform_entry_valid || predict_entry_valid || rbuf_almost_full || test_stop) |-> packer_on)
    else $error("venc: entry or hold source with the packer gate closed");
  a_ratebuf_on : assert property (@(posedge clk) disable iff (!rst_core_n) pack_valid |-> ratebuf_on)
    else $error("venc: packed word with the rate buffer gate closed");
  a_ratectl_on : assert property (@(posedge clk) disable iff (!rst_core_n) (measure_done || mask_take || rate_ready) |-> ratectl_on)
    else $error("venc: measure end or decision with the rate controller gate closed");
  a_measure_on : assert property (@(posedge clk) disable iff (!rst_core_n) (measure_done || measure_next) |-> intake_on)
    else $error("venc: activity measure with the intake gate closed");
  a_slot_on : assert property (@(posedge clk) disable iff (!rst_core_n) (packer_on && !advance) |-> linestore_on)
    else $error("venc: hold with the line store gate closed");
  a_apb_on : assert property (@(posedge clk) disable iff (!rst_core_n) (sof_error || input_stall || frame_done || stripe_done) |-> apb_on)
    else $error("venc: status event with the register gate closed");

  // An event pulse from a root-gated unit lasts one cycle, also where the
  // unit's gate closes under it
  logic [5:0] event_pulses;

  assign event_pulses = {frame_done, stripe_done, word_take, mask_take, measure_done, measure_next};

  for (genvar e = 0; e < 6; e++) begin : g_pulse_check
    a_one_cycle : assert property (@(posedge clk) disable iff (!rst_core_n) event_pulses[e] |=> !event_pulses[e])
      else $error("venc: event pulse %0d lasted more than one cycle", e);
  end

  a_sramtest_on : assert property (@(posedge clk) disable iff (!rst_test_n) tst_en |=> sramtest_on)
    else $error("venc: tst_en with the SRAM test gate closed");
  a_rec_on : assert property (@(posedge clk) disable iff (!rst_core_n) rec_men |-> rec_on)
    else $error("venc: REC access with its gate closed");
  a_ctx_on : assert property (@(posedge clk) disable iff (!rst_core_n) (ctx_rd_en || ctx_wr_en) |-> ctx_on)
    else $error("venc: CTX access with its gate closed");
  a_rbuf_on : assert property (@(posedge clk) disable iff (!rst_core_n) rbuf_men |-> rbuf_on)
    else $error("venc: RBUF access with its gate closed");

  for (genvar b = 0; b < 5; b++) begin : g_bank_check
    a_ls_on : assert property (@(posedge clk) disable iff (!rst_core_n) bank_men[b] |-> ls_on[b])
      else $error("venc: LS%0d access with its gate closed", b);
  end

  // Every SRAM gate stays open from the start of test entry to the end of exit
  a_test_srams_on : assert property (@(posedge clk) disable iff (!rst_test_n)
                                     (test_clock_on || bist_en) |-> (&ls_on && rec_on && rbuf_on && ctx_on))
    else $error("venc: SRAM gate closed during the SRAM test");

endmodule
