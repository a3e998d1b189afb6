// Root clock gate testbench: every root gate closes at idle and opens when its work arrives.
module tb_gates;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int GATES = 20;
  localparam int SRAM_GATE_FIRST = 12;                  // ls0 to ls4, rec, rbuf, ctx
  localparam int SRAMTEST_GATE = 11;
  localparam int APB_GATE = 10;
  localparam int INTAKE_GATE = 0;
  localparam int PIXELS = 8 * 1280;                     // one stripe
  localparam int SETTLE_CYCLES = 1000;
  localparam int IDLE_CYCLES = 20000;
  localparam int FRAME_TIMEOUT = 200000;
  localparam logic [11:0] REG_FRAME = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h020;

  localparam string GATE_NAMES [GATES] = '{
    "u_root_intake", "u_root_linestore", "u_root_predict", "u_root_golomb", "u_root_dct",
    "u_root_quant", "u_root_huffman", "u_root_packer", "u_root_ratebuf", "u_root_ratectl",
    "u_root_apb", "u_root_sramtest", "u_root_ls0", "u_root_ls1", "u_root_ls2",
    "u_root_ls3", "u_root_ls4", "u_root_rec", "u_root_rbuf", "u_root_ctx"
  };

  // CLOCKS
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial forever #4.255 clk = ~clk;
  initial forever #20 apb_pclk = ~apb_pclk;

  // DUT
  logic        rst_n = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic        pix_sof = 1'b0;
  logic [15:0] pix_data = '0;
  logic        msk_valid = 1'b0;
  logic        msk_ready;
  logic        msk_sof = 1'b0;
  logic [31:0] msk_data = '0;
  logic        out_valid;
  logic        out_eof;
  logic [31:0] out_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        tst_en = 1'b0;
  logic [63:0] tst_dout;
  logic [7:0]  scan_out;

  venc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_sof     (pix_sof),
    .pix_data    (pix_data),
    .msk_valid   (msk_valid),
    .msk_ready   (msk_ready),
    .msk_sof     (msk_sof),
    .msk_data    (msk_data),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .out_eof     (out_eof),
    .out_data    (out_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tst_en      (tst_en),
    .tst_sel     (4'd15),
    .tst_addr    (9'd0),
    .tst_men     (1'b0),
    .tst_wen     (1'b0),
    .tst_ren     (1'b0),
    .tst_din     (64'd0),
    .tst_bm      (64'd0),
    .tst_dout    (tst_dout)
  );

  // GATED CLOCK EDGES
  int edges [GATES];

  always @(posedge dut.u_root_intake.gclk) edges[0]++;
  always @(posedge dut.u_root_linestore.gclk) edges[1]++;
  always @(posedge dut.u_root_predict.gclk) edges[2]++;
  always @(posedge dut.u_root_golomb.gclk) edges[3]++;
  always @(posedge dut.u_root_dct.gclk) edges[4]++;
  always @(posedge dut.u_root_quant.gclk) edges[5]++;
  always @(posedge dut.u_root_huffman.gclk) edges[6]++;
  always @(posedge dut.u_root_packer.gclk) edges[7]++;
  always @(posedge dut.u_root_ratebuf.gclk) edges[8]++;
  always @(posedge dut.u_root_ratectl.gclk) edges[9]++;
  always @(posedge dut.u_root_apb.gclk) edges[10]++;
  always @(posedge dut.u_root_sramtest.gclk) edges[11]++;
  always @(posedge dut.u_root_ls0.gclk) edges[12]++;
  always @(posedge dut.u_root_ls1.gclk) edges[13]++;
  always @(posedge dut.u_root_ls2.gclk) edges[14]++;
  always @(posedge dut.u_root_ls3.gclk) edges[15]++;
  always @(posedge dut.u_root_ls4.gclk) edges[16]++;
  always @(posedge dut.u_root_rec.gclk) edges[17]++;
  always @(posedge dut.u_root_rbuf.gclk) edges[18]++;
  always @(posedge dut.u_root_ctx.gclk) edges[19]++;

  function automatic void clear_edges();
    for (int g = 0; g < GATES; g++)
      edges[g] = 0;
  endfunction

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string message);
    if (condition)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endfunction

  // APB MASTER
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
    int waits = 0;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    check(apb_pready === 1'b1 && apb_pslverr === 1'b0, $sformatf("APB access to %03h", address));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // FRAME SOURCE
  // One stripe with a random mask, so both coding paths and every SRAM are used.
  logic [95:0] mask_words;
  int          mask_index;
  int          pixel_index;
  bit          sending = 1'b0;
  int          first_take_edges;
  longint      eof_count = 0;

  always @(posedge clk) begin
    if (out_valid && out_eof)
      eof_count++;
  end

  task automatic send_frame();
    mask_words = {$urandom(), $urandom(), $urandom()};
    mask_index = 0;
    pixel_index = 0;
    sending = 1'b1;
    @(negedge clk);
    msk_valid = 1'b1;
    msk_sof = 1'b1;
    msk_data = mask_words[31:0];
    pix_valid = 1'b1;
    pix_sof = 1'b1;
    pix_data = 16'($urandom());
    while (mask_index < 3 || pixel_index < PIXELS) begin
      @(posedge clk);
      if (msk_valid && msk_ready)
        mask_index++;
      if (pix_valid && pix_ready)
        pixel_index++;
      @(negedge clk);
      msk_valid = mask_index < 3;
      msk_sof = 1'b0;
      msk_data = mask_words[32 * (mask_index % 3) +: 32];
      pix_valid = pixel_index < PIXELS;
      pix_sof = 1'b0;
      pix_data = 16'($urandom());
    end
    sending = 1'b0;
  endtask

  task automatic run_frame(string what);
    longint eof_before = eof_count;
    int cycles = 0;
    send_frame();
    while (eof_count == eof_before && cycles < FRAME_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    check(eof_count == eof_before + 1, $sformatf("%s: no end of frame in %0d cycles", what, FRAME_TIMEOUT));
  endtask

  // IDLE WINDOW
  task automatic check_idle(string what);
    repeat (SETTLE_CYCLES)
      @(posedge clk);
    clear_edges();
    repeat (IDLE_CYCLES)
      @(posedge clk);
    for (int g = 0; g < GATES; g++)
      check(edges[g] == 0, $sformatf("%s: %s passed %0d edges in %0d idle cycles", what, GATE_NAMES[g], edges[g], IDLE_CYCLES));
  endtask

  // SEQUENCE
  initial begin
    repeat (10)
      @(posedge apb_pclk);
    #1;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    repeat (4)
      @(posedge apb_pclk);
    apb_access(1'b1, REG_FRAME, 32'd1);
    repeat (100)
      @(posedge clk);

    // A frame from reset, then idle
    run_frame("first frame");
    check_idle("after the first frame");

    // Every functional gate opens for a frame after idle, the intake's with the first transfer
    clear_edges();
    fork
      run_frame("frame after idle");
      begin
        wait (mask_index > 0 || pixel_index > 0);
        repeat (2)
          @(posedge clk);
        first_take_edges = edges[INTAKE_GATE];
      end
    join
    check(first_take_edges > 0, "u_root_intake closed in the two cycles after the first transfer after idle");
    for (int g = 0; g < GATES; g++)
      if (g != SRAMTEST_GATE)
        check(edges[g] > 0, $sformatf("frame after idle: %s never opened", GATE_NAMES[g]));
    check_idle("after the second frame");

    // A core-side register read at idle opens the register file's gate
    clear_edges();
    apb_access(1'b0, REG_STATUS, '0);
    check(edges[APB_GATE] > 0, "u_root_apb closed during a core-side read");
    check_idle("after a register read");

    // The SRAM test opens its own gate and every SRAM gate
    clear_edges();
    @(negedge clk);
    tst_en = 1'b1;
    repeat (50)
      @(negedge clk);
    tst_en = 1'b0;
    for (int g = SRAMTEST_GATE; g < GATES; g++)
      check(edges[g] > 0, $sformatf("SRAM test: %s never opened", GATE_NAMES[g]));
    check_idle("after the SRAM test");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("root gate open at idle or closed with work");
    $finish;
  end

endmodule
