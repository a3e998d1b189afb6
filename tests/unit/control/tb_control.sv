// Unit testbench of the register file, its clock crossings, the resets and the SRAM test unit.
`timescale 1ns/1ps
module tb_control;

  localparam logic [66:0] CONFIG_RESET = {7'd90, 2'd0, 8'd32, 1'b0, 1'b0, 20'd55555, 20'd14912, 8'd16};
  localparam logic [31:0] ID_VALUE = 32'h5645_4E43;
  localparam int RESTART_CYCLES = 20;

  // CLOCKS
  real  clk_nominal = 8.51;              // +clk_period_ns= selects the speed grade
  real  clk_period = 8.51;
  real  apb_period = 40.0;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  bit   clk_run = 1'b1;
  bit   apb_run = 1'b1;

  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_nominal));
    clk_period = clk_nominal;
    forever begin
      #(clk_period / 2.0);
      if (clk_run)
        clk = ~clk;
    end
  end
  always begin
    #(apb_period / 2.0);
    if (apb_run)
      apb_pclk = ~apb_pclk;
  end

  // RESETS AS IN THE TOP
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n;
  logic test_rst_n;
  logic core_reset_req;

  venc_reset_sync u_test_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (test_rst_n)
  );

  venc_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n && !core_reset_req),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // REGISTER FILE
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        sts_sof_error = 1'b0;
  logic        sts_busy = 1'b0;
  logic        sts_frame_done = 1'b0;
  logic        sts_stripe_done = 1'b0;
  logic [19:0] sts_stripe_bits = '0;
  logic        sts_input_stall = 1'b0;
  logic [6:0]  cfg_frame_stripes;
  logic [1:0]  cfg_near_base;
  logic [7:0]  cfg_scale_base;
  logic        cfg_force_near;
  logic        cfg_force_scale;
  logic [19:0] cfg_rate_drain;
  logic [19:0] cfg_rate_target;
  logic [7:0]  cfg_scale_step;
  logic [66:0] cfg_all;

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
    .unit_clk          (clk),
    .rst_n             (rst_n),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .sts_sof_error     (sts_sof_error),
    .sts_busy          (sts_busy),
    .sts_frame_done    (sts_frame_done),
    .sts_stripe_done   (sts_stripe_done),
    .sts_stripe_bits   (sts_stripe_bits),
    .sts_input_stall   (sts_input_stall),
    .cfg_frame_stripes (cfg_frame_stripes),
    .cfg_near_base     (cfg_near_base),
    .cfg_scale_base    (cfg_scale_base),
    .cfg_force_near    (cfg_force_near),
    .cfg_force_scale   (cfg_force_scale),
    .cfg_rate_drain    (cfg_rate_drain),
    .cfg_rate_target   (cfg_rate_target),
    .cfg_scale_step    (cfg_scale_step)
  );

  assign cfg_all = {cfg_frame_stripes, cfg_near_base, cfg_scale_base, cfg_force_near, cfg_force_scale, cfg_rate_drain, cfg_rate_target, cfg_scale_step};

  // SRAM TEST UNIT AND MACROS
  logic             tst_en = 1'b0;
  logic [3:0]       tst_sel = '0;
  logic [8:0]       tst_addr = '0;
  logic             tst_men = 1'b0;
  logic             tst_wen = 1'b0;
  logic             tst_ren = 1'b0;
  logic [63:0]      tst_din = '0;
  logic [63:0]      tst_bm = '0;
  logic [63:0]      tst_dout;
  logic             bist_en;
  logic [8:0]       bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [8:0]       bist_addr;
  logic [63:0]      bist_din;
  logic [63:0]      bist_bm;
  logic             test_clock_on;
  logic             men_block;
  logic [6:0][63:0] macro_dout;
  logic [31:0]      ctx_a_dout;
  logic [31:0]      ctx_b_dout;
  logic             test_stop;

  venc_sramtest u_sramtest (
    .clk            (clk),
    .unit_clk       (clk),
    .rst_n          (test_rst_n),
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

  // RESTART TIMES
  realtime restart_time = 0.0;
  realtime restart_end = 0.0;
  bit      restart_caught = 1'b0;        // status request up at the restart

  always @(posedge core_reset_req) begin
    restart_time = $realtime;
    restart_caught = u_apb.status_req;
  end

  always @(negedge core_reset_req)
    restart_end = $realtime;

  // SHORTENED RESTART
  // +restart_cycles= cuts the core reset request short by force, for a run
  // that must fail. The request falls 0.1 ns after the edge, as the flop's
  // output would, to avoid a race with the reset synchronizer.
  int restart_limit = RESTART_CYCLES;

  initial
    void'($value$plusargs("restart_cycles=%d", restart_limit));

  always @(posedge core_reset_req) begin
    if (restart_limit < RESTART_CYCLES) begin
      repeat (restart_limit) @(posedge clk);
      #0.1;
      force core_reset_req = 1'b0;
      wait (!u_sramtest.restart);
      release core_reset_req;
    end
  end

  // Functional traffic stands in for the units, which drive no enable in reset
  logic        traffic = 1'b0;
  logic [8:0]  func_men;
  logic [8:0]  func_wen;
  logic [8:0]  func_addr [9];
  logic [63:0] func_din [9];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++) begin
      func_men[i] <= core_rst_n && traffic && ($urandom_range(0, 1) == 1);
      func_wen[i] <= ($urandom_range(0, 1) == 1);
      func_addr[i] <= 9'($urandom);
      func_din[i] <= {$urandom, $urandom};
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_ram
    venc_sram_1p u_sram (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .men           (func_men[i]),
      .wen           (func_wen[i]),
      .ren           (!func_wen[i]),
      .addr          (func_addr[i]),
      .din           (func_din[i]),
      .dout          (macro_dout[i]),
      .bist_en       (bist_en),
      .bist_men      (bist_men[i]),
      .bist_wen      (bist_wen),
      .bist_ren      (bist_ren),
      .bist_addr     (bist_addr),
      .bist_din      (bist_din),
      .bist_bm       (bist_bm),
      .test_clock_on (test_clock_on),
      .men_block     (men_block)
    );
  end

  venc_sram_2p u_ctx (
    .clk           (clk),
    .scan_en       (scan_en),
    .a_men         (func_men[7]),
    .a_wen         (func_wen[7]),
    .a_ren         (!func_wen[7]),
    .a_addr        (func_addr[7][7:0]),
    .a_din         (func_din[7][31:0]),
    .a_dout        (ctx_a_dout),
    .b_men         (func_men[8]),
    .b_wen         (func_wen[8]),
    .b_ren         (!func_wen[8]),
    .b_addr        (func_addr[8][7:0]),
    .b_din         (func_din[8][31:0]),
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

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $realtime, what);
    end
  endtask

  // MACRO PINS AROUND BIST_EN EDGES
  // Every macro port's MEN and BIST_MEN, sampled at each edge, must be low in
  // the cycles on both sides of a BIST_EN change.
  logic [8:0] pin_bist_en;
  logic [8:0] pin_enable;
  logic [8:0] last_bist_en = '0;
  logic [8:0] last_enable = '0;
  int         edge_checks = 0;
  int         edge_faults = 0;
  int         scan_faults = 0;

  for (genvar i = 0; i < 7; i++) begin : g_pins
    assign pin_bist_en[i] = g_ram[i].u_sram.u_macro.A_BIST_EN;
    assign pin_enable[i] = g_ram[i].u_sram.u_macro.A_MEN || g_ram[i].u_sram.u_macro.A_BIST_MEN;
  end
  assign pin_bist_en[7] = u_ctx.u_macro.A_BIST_EN;
  assign pin_bist_en[8] = u_ctx.u_macro.B_BIST_EN;
  assign pin_enable[7] = u_ctx.u_macro.A_MEN || u_ctx.u_macro.A_BIST_MEN;
  assign pin_enable[8] = u_ctx.u_macro.B_MEN || u_ctx.u_macro.B_BIST_MEN;

  always @(posedge clk) begin
    if (test_rst_n) begin
      for (int i = 0; i < 9; i++) begin
        if (pin_bist_en[i] != last_bist_en[i]) begin
          edge_checks++;
          if (pin_enable[i] || last_enable[i])
            edge_faults++;
        end
        if (scan_en && pin_enable[i])
          scan_faults++;
      end
    end
    last_bist_en <= pin_bist_en;
    last_enable <= pin_enable;
  end

  // CONFIGURATION HISTORY
  // Every value set of the APB registers is recorded before the write can
  // take effect. Each change of the core's copy must match a recorded set, and
  // the matches must move forward in time.
  logic [66:0] history [$];
  int          history_index = 0;
  logic [66:0] cfg_last;
  int          config_changes = 0;
  int          config_faults = 0;
  bit          history_on = 1'b0;

  task automatic record(input logic [66:0] value);
    history.push_back(value);
  endtask

  always @(posedge clk) begin
    if (history_on && cfg_all !== cfg_last) begin
      bit found;
      found = 1'b0;
      config_changes++;
      for (int j = history_index; j < history.size() && !found; j++) begin
        if (history[j] === cfg_all) begin
          found = 1'b1;
          history_index = j;
        end
      end
      if (!found) begin
        config_faults++;
        $display("FAIL %0t: core configuration %h was never written", $realtime, cfg_all);
      end
    end
    cfg_last <= cfg_all;
  end

  // STALE STATUS REQUESTS
  // Requests are numbered as the register file raises them. One that is up
  // when the core reset asserts must be withdrawn before the core leaves
  // reset, or the core serves a read that may already have ended with PSLVERR.
  int      status_request = 0;
  int      reset_request = -1;           // up when the core reset asserted
  int      stale_serves = 0;
  realtime raise_time = 0.0;

  always @(posedge u_apb.status_req) begin
    status_request++;
    raise_time = $realtime;
  end

  always @(negedge core_rst_n)
    reset_request = u_apb.status_req ? status_request : -1;

  always @(posedge clk) begin
    if (u_apb.u_core.serve === 1'b1 && status_request == reset_request) begin
      stale_serves++;
      $display("FAIL %0t: stale status request %0d served after the core reset", $realtime, status_request);
    end
  end

  // APB MASTER
  // The master drives and samples on the falling edge, half a cycle away from
  // the edge at which the register file samples, so that no simulator sees a
  // race between the two.
  localparam int APB_TIMEOUT = 64;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit aborted);
    int cycles = 0;
    aborted = 1'b0;
    error = 1'b0;
    rdata = '0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    do begin
      @(negedge apb_pclk);
      cycles++;
    end while (!apb_pready && apb_presetn && cycles < APB_TIMEOUT);
    if (!apb_presetn || !apb_pready) begin
      aborted = 1'b1;
    end else begin
      rdata = apb_prdata;
      error = apb_pslverr;
      @(negedge apb_pclk);
    end
    if (cycles >= APB_TIMEOUT)
      check(1'b0, $sformatf("APB transfer to %h never ended", address));
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit error);
    logic [31:0] rdata;
    bit aborted;
    apb_transfer(1'b1, address, wdata, rdata, error, aborted);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit error);
    bit aborted;
    apb_transfer(1'b0, address, '0, rdata, error, aborted);
  endtask

  // REGISTER MODEL
  logic [66:0] model;

  function automatic logic [11:0] config_address(input int index);
    case (index)
      0:       return 12'h004;
      1:       return 12'h008;
      2:       return 12'h00C;
      3:       return 12'h018;
      default: return 12'h014;
    endcase
  endfunction

  function automatic logic [66:0] apply(input logic [66:0] value, input logic [11:0] address, input logic [31:0] data);
    logic [66:0] result = value;
    case (address)
      12'h004: result[66:60] = data[6:0];
      12'h008: begin
        result[59:58] = data[1:0];
        result[57:50] = data[15:8];
        result[49] = data[16];
        result[48] = data[17];
      end
      12'h00C: result[47:28] = data[19:0];
      12'h018: result[27:8] = data[19:0];
      12'h014: result[7:0] = data[7:0];
      default: result = value;
    endcase
    return result;
  endfunction

  function automatic logic [31:0] readback(input logic [66:0] value, input logic [11:0] address);
    case (address)
      12'h004: return {25'd0, value[66:60]};
      12'h008: return {14'd0, value[48], value[49], value[57:50], 6'd0, value[59:58]};
      12'h00C: return {12'd0, value[47:28]};
      12'h018: return {12'd0, value[27:8]};
      12'h014: return {24'd0, value[7:0]};
      default: return ID_VALUE;
    endcase
  endfunction

  function automatic logic [31:0] random_data(input logic [11:0] address);
    logic [31:0] data = $urandom;
    if (address == 12'h004)
      data[6:0] = 7'($urandom_range(1, 90));
    return data;
  endfunction

  // Writes a valid value, recording it first, and returns once PREADY is seen
  task automatic config_write(input logic [11:0] address, input logic [31:0] data, output bit error, output bit aborted);
    logic [31:0] rdata;
    record(apply(model, address, data));
    apb_transfer(1'b1, address, data, rdata, error, aborted);
    if (!aborted && !error)
      model = apply(model, address, data);
  endtask

  // Waits for the core copy to match the model, within the specified bound
  task automatic expect_core(input string what);
    realtime limit = 4 * apb_period + 12 * clk_period;
    realtime start = $realtime;
    while (cfg_all !== model && $realtime - start < limit)
      @(posedge clk);
    check(cfg_all === model, $sformatf("%s: core has %h, registers %h", what, cfg_all, model));
  endtask

  task automatic check_registers(input logic [66:0] value, input string what);
    logic [31:0] rdata;
    bit error;
    for (int i = 0; i < 5; i++) begin
      apb_read(config_address(i), rdata, error);
      check(!error && rdata === readback(value, config_address(i)), $sformatf("%s: register %h reads %h", what, config_address(i), rdata));
    end
  endtask

  task automatic wait_apb(input int cycles);
    repeat (cycles) @(posedge apb_pclk);
  endtask

  // STATUS MODEL
  int unsigned frames = 0;
  int unsigned stripe_value = 0;
  int unsigned stalls = 0;
  bit          sof_flag = 1'b0;

  task automatic status_events(input int count);
    repeat (count) begin
      @(negedge clk);
      sts_frame_done = ($urandom_range(0, 3) == 0);
      sts_stripe_done = ($urandom_range(0, 3) == 0);
      sts_stripe_bits = 20'($urandom);
      sts_input_stall = ($urandom_range(0, 1) == 0);
      if (sts_frame_done)
        frames++;
      if (sts_stripe_done)
        stripe_value = sts_stripe_bits;
      if (sts_input_stall && stalls != 32'hFFFF_FFFF)
        stalls++;
    end
    @(negedge clk);
    sts_frame_done = 1'b0;
    sts_stripe_done = 1'b0;
    sts_input_stall = 1'b0;
  endtask

  task automatic clear_status_model();
    frames = 0;
    stripe_value = 0;
    stalls = 0;
    sof_flag = 1'b0;
  endtask

  task automatic check_status(input string what);
    logic [31:0] rdata;
    bit error;
    apb_read(12'h024, rdata, error);
    check(!error && rdata === {16'd0, 16'(frames)}, $sformatf("%s: FRAME_COUNT %h, expected %h", what, rdata, 16'(frames)));
    apb_read(12'h028, rdata, error);
    check(!error && rdata === {12'd0, 20'(stripe_value)}, $sformatf("%s: STRIPE_BITS %h", what, rdata));
    apb_read(12'h02C, rdata, error);
    check(!error && rdata === stalls, $sformatf("%s: STALL_COUNT %h, expected %h", what, rdata, stalls));
    apb_read(12'h020, rdata, error);
    check(!error && rdata === {29'd0, 1'b0, sts_busy, sof_flag}, $sformatf("%s: STATUS %h", what, rdata));
  endtask

  // Waits until STATUS shows no configuration on its way
  task automatic wait_settled();
    logic [31:0] rdata;
    bit error;
    int tries = 0;
    do begin
      apb_read(12'h020, rdata, error);
      tries++;
    end while ((error || rdata[2]) && tries < 100);
    check(tries < 100, "configuration transfer never settled");
  endtask

  // RESETS
  task automatic both_reset();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(4 * apb_period + 4 * clk_period);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    model = CONFIG_RESET;
    record(CONFIG_RESET);
    clear_status_model();
    wait_apb(4);
  endtask

  // Minimum lengths of the specification
  function automatic realtime core_reset_length();
    return (4 * apb_period > 4 * clk_period) ? 4 * apb_period : 4 * clk_period;
  endfunction

  function automatic realtime apb_reset_length();
    return (3 * apb_period > 4 * clk_period) ? 3 * apb_period : 4 * clk_period;
  endfunction

  // TEST: REGISTER MAP
  task automatic test_register_map();
    logic [31:0] rdata;
    bit error;
    bit aborted;

    apb_read(12'h000, rdata, error);
    check(!error && rdata === ID_VALUE, "ID after reset");
    check_registers(CONFIG_RESET, "reset values");
    check(cfg_all === CONFIG_RESET, "core configuration after reset");
    check_status("status after reset");

    // Every configuration register, reserved bits included
    for (int n = 0; n < 40; n++) begin
      logic [11:0] address = config_address($urandom_range(0, 4));
      config_write(address, random_data(address), error, aborted);
      check(!error, $sformatf("write to %h answered with PSLVERR", address));
    end
    check_registers(model, "written values");
    expect_core("written values");

    // Out-of-range stripe counts are refused
    for (int n = 0; n < 8; n++) begin
      logic [31:0] data = $urandom;
      data[6:0] = (n < 2) ? 7'd0 : 7'($urandom_range(91, 127));
      apb_write(12'h004, data, error);
      check(error, $sformatf("FRAME_STRIPES %0d accepted", data[6:0]));
    end
    apb_write(12'h004, 32'd90, error);
    check(!error, "FRAME_STRIPES 90 refused");
    model = apply(model, 12'h004, 32'd90);
    record(model);
    apb_write(12'h004, 32'd1, error);
    check(!error, "FRAME_STRIPES 1 refused");
    model = apply(model, 12'h004, 32'd1);
    record(model);
    check_registers(model, "after refused writes");

    // Unmapped and misaligned addresses
    for (int n = 0; n < 30; n++) begin
      logic [11:0] address = 12'($urandom);
      if (n < 4)
        address = 12'h01C + 12'(16 * (n % 2));
      else if (n < 8)
        address = 12'h004 + 12'(n % 4);
      if ((address[1:0] == 2'b00 && (address < 12'h01C || (address >= 12'h020 && address < 12'h030))))
        continue;
      apb_read(address, rdata, error);
      check(error && rdata === '0, $sformatf("read of unmapped %h", address));
      apb_write(address, 32'hFFFF_FFFF, error);
      check(error, $sformatf("write to unmapped %h", address));
    end
    check_registers(model, "after unmapped writes");

    // The withdrawn RATE_LEVEL address reads 0 and ignores writes without an error
    apb_write(12'h010, 32'hFFFF_FFFF, error);
    check(!error, "write to the withdrawn 0x010 answered with PSLVERR");
    apb_read(12'h010, rdata, error);
    check(!error && rdata === '0, $sformatf("the withdrawn 0x010 reads %h", rdata));
    check_registers(model, "after a write to 0x010");

    // Read-only registers ignore writes
    apb_write(12'h000, 32'h0, error);
    check(!error, "write to ID answered with PSLVERR");
    apb_read(12'h000, rdata, error);
    check(rdata === ID_VALUE, "ID changed by a write");
    for (int a = 12'h024; a <= 12'h02C; a += 4) begin
      apb_write(12'(a), 32'hFFFF_FFFF, error);
      check(!error, $sformatf("write to read-only %h answered with PSLVERR", a));
    end
    expect_core("after unmapped writes");
    check_status("after writes to read-only registers");
  endtask

  // TEST: STATUS REGISTERS
  task automatic test_status();
    logic [31:0] rdata;
    bit error;

    status_events(300);
    check_status("counted events");

    // Sticky start-of-frame error, cleared by writing 1
    @(negedge clk);
    sts_sof_error = 1'b1;
    @(negedge clk);
    sts_sof_error = 1'b0;
    sof_flag = 1'b1;
    apb_read(12'h020, rdata, error);
    check(!error && rdata[0], "SOF_ERROR not set");
    apb_write(12'h020, 32'h0, error);
    apb_read(12'h020, rdata, error);
    check(!error && rdata[0], "SOF_ERROR cleared by writing 0");
    apb_write(12'h020, 32'h1, error);
    check(!error, "STATUS write answered with PSLVERR");
    sof_flag = 1'b0;
    apb_read(12'h020, rdata, error);
    check(!error && !rdata[0], "SOF_ERROR not cleared");

    sts_busy = 1'b1;
    apb_read(12'h020, rdata, error);
    check(!error && rdata[1], "BUSY not shown");
    sts_busy = 1'b0;
    apb_read(12'h020, rdata, error);
    check(!error && !rdata[1], "BUSY stuck");

    // Frame count wraps at 16 bits
    @(negedge clk);
    sts_frame_done = 1'b1;
    repeat (65536 - (frames % 65536) + 3) @(negedge clk);
    sts_frame_done = 1'b0;
    frames = 3;
    check_status("frame count wrap");

    // Stall count saturates. The counter is brought near its end by force,
    // since 2^32 events do not fit a unit test.
    @(negedge clk);
    force u_apb.u_core.stall_count = 32'hFFFF_FFF0;
    @(negedge clk);
    release u_apb.u_core.stall_count;
    @(negedge clk);
    sts_input_stall = 1'b1;
    repeat (40) @(negedge clk);
    sts_input_stall = 1'b0;
    stalls = 32'hFFFF_FFFF;
    check_status("stall count saturation");
  endtask

  // TEST: CONFIGURATION CROSSING AT MANY CLOCK RATIOS
  int unsigned latency_faults = 0;

  task automatic test_ratios();
    bit error;
    bit aborted;
    for (int r = 0; r < 8; r++) begin
      clk_period = (r == 0) ? clk_nominal : 4.0 + 0.001 * $urandom_range(0, 30000);
      apb_period = (r == 0) ? 40.0 : 10.0 + 0.001 * $urandom_range(0, 90000);
      wait_apb(2);
      for (int n = 0; n < 30; n++) begin
        logic [11:0] address = config_address($urandom_range(0, 4));
        config_write(address, random_data(address), error, aborted);
        if (n % 5 == 4)
          expect_core($sformatf("ratio %0d, clk %.3f ns, apb %.3f ns", r, clk_period, apb_period));
        else
          wait_apb($urandom_range(0, 3));
      end
      wait_settled();
      check(cfg_all === model, $sformatf("ratio %0d settled", r));
    end
    clk_period = clk_nominal;
    apb_period = 40.0;
    wait_apb(2);
  endtask

  // TEST: ONE RESET AT EVERY POINT OF A TRANSFER
  // kind 0 core reset alone, 1 APB reset alone, 2 both together
  task automatic test_reset_sweep(input int kind);
    bit error;
    bit aborted;
    logic [31:0] rdata;
    logic [66:0] old_value;
    logic [66:0] new_value;
    realtime length;
    realtime step;
    int points;

    length = (kind == 0) ? core_reset_length() : (kind == 1) ? apb_reset_length() : core_reset_length();
    step = clk_period / 2.0;
    points = int'(12 * apb_period / step);

    for (int p = 0; p < points; p++) begin
      logic [11:0] address = config_address(p % 5);
      logic [31:0] data = random_data(address);

      // Known start with traffic counted
      for (int i = 0; i < 5; i++) begin
        config_write(config_address(i), random_data(config_address(i)), error, aborted);
      end
      wait_settled();
      status_events(4);
      old_value = model;
      new_value = apply(model, address, data);

      fork
        begin
          config_write(address, data, error, aborted);
        end
        begin
          #(p * step);
          if (kind != 1)
            rst_n = 1'b0;
          if (kind != 0)
            apb_presetn = 1'b0;
          if (kind != 0)
            record(CONFIG_RESET);
          #(length);
          rst_n = 1'b1;
          apb_presetn = 1'b1;
        end
      join

      wait (rst_n && apb_presetn);
      if (kind != 0)
        model = CONFIG_RESET;
      else
        clear_status_model();
      if (kind == 2)
        clear_status_model();

      // Access in the first cycle after the reset ends
      @(posedge apb_pclk);
      if (kind == 0) begin
        apb_read(12'h024, rdata, error);
        check(error || rdata === '0, $sformatf("core reset at %0d: first FRAME_COUNT read %h", p, rdata));
      end else begin
        apb_read(12'h000, rdata, error);
        check(!error && rdata === ID_VALUE, $sformatf("reset %0d at %0d: first ID read", kind, p));
      end

      // Outcome of each kind
      wait_apb(8);
      if (kind == 0) begin
        check_registers(model, $sformatf("core reset at %0d", p));
        check(model === new_value, $sformatf("core reset at %0d: write lost", p));
        expect_core($sformatf("core reset at %0d", p));
        check_status($sformatf("core reset at %0d", p));
      end else begin
        check_registers(CONFIG_RESET, $sformatf("reset %0d at %0d", kind, p));
        if (kind == 1)
          check(cfg_all === old_value || cfg_all === new_value, $sformatf("APB reset at %0d: core has %h", p, cfg_all));
        else
          check(cfg_all === CONFIG_RESET, $sformatf("both resets at %0d: core has %h", p, cfg_all));
        if (kind == 1)
          check_status($sformatf("APB reset at %0d", p));
      end
    end
  endtask

  // TEST: CORE-SIDE READS ACROSS A CORE RESET
  task automatic test_status_reset();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int errors = 0;
    realtime step = clk_period / 2.0;
    for (int p = 0; p < int'(10 * apb_period / step); p++) begin
      logic [31:0] counted;
      status_events(6);
      counted = {16'd0, 16'(frames)};
      fork
        apb_transfer(1'b0, 12'h024, '0, rdata, error, aborted);
        begin
          #(p * step);
          rst_n = 1'b0;
          #(core_reset_length());
          rst_n = 1'b1;
        end
      join
      wait (rst_n);
      clear_status_model();
      if (error)
        errors++;
      check(!aborted && (error ? rdata === '0 : rdata === counted), $sformatf("FRAME_COUNT read across a core reset at %0d: %h", p, rdata));
      wait_apb(6);
    end
    check(errors > 0, "no read across a core reset ended with PSLVERR");

    // Accesses while the core is held in reset
    rst_n = 1'b0;
    wait_apb(4);
    for (int a = 12'h020; a <= 12'h02C; a += 4) begin
      apb_read(12'(a), rdata, error);
      check(error && rdata === '0, $sformatf("read of %h in core reset", a));
      apb_write(12'(a), 32'h1, error);
      check(error, $sformatf("write to %h in core reset", a));
    end

    // Writes in core reset are kept and reach the core after it, also when
    // the core clock stops during the reset
    @(negedge clk);
    clk_run = 1'b0;
    for (int n = 0; n < 6; n++) begin
      logic [11:0] address = config_address(n % 5);
      config_write(address, random_data(address), error, aborted);
      check(!error && !aborted, "configuration write in core reset refused");
    end
    clk_run = 1'b1;
    wait_apb(1);
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
    expect_core("writes made in core reset");
    wait_settled();

    // A transfer cut by a core reset with the clock stopped is redone after
    // it, and later writes do not wait for the stopped clock
    for (int n = 0; n < 2; n++) begin
      logic [11:0] address = config_address(n + 2);
      config_write(address, random_data(address), error, aborted);
      rst_n = 1'b0;
      clk_run = 1'b0;
      wait_apb(6);
      if (n == 1) begin
        config_write(config_address(0), random_data(config_address(0)), error, aborted);
        check(!error && !aborted, "write waits for a stopped core clock");
      end
      clk_run = 1'b1;
      wait_apb(1);
      rst_n = 1'b1;
      @(posedge clk);
      @(posedge clk);
      expect_core($sformatf("transfer cut by a core reset, case %0d", n));
      wait_settled();
    end
  endtask

  // TEST: APB RESET RIGHT AFTER A CORE RESET, TEST MODE
  // In test mode each reset pin acts directly, as a scan tester applies it
  // with the clocks stopped. The register file must then come out of the APB
  // reset seeing the core as present, or it takes the core reset that has
  // just ended for a new one and sends the registers' reset values.
  task automatic test_apb_reset_test_mode();
    logic [31:0] rdata;
    logic [66:0] kept;
    bit error;
    bit aborted;

    test_mode = 1'b1;
    for (int i = 0; i < 5; i++)
      config_write(config_address(i), random_data(config_address(i)), error, aborted);
    wait_settled();
    expect_core("before the test mode resets");
    kept = model;

    // Core reset long enough for the register file to see it
    rst_n = 1'b0;
    wait_apb(4);

    // APB reset alone with apb_pclk stopped, just after the core reset ends
    @(negedge apb_pclk);
    apb_run = 1'b0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    apb_presetn = 1'b0;
    #(apb_reset_length());
    apb_presetn = 1'b1;
    #(apb_period);
    apb_run = 1'b1;
    model = CONFIG_RESET;

    wait_apb(12);
    check(cfg_all === kept, $sformatf("test mode APB reset after a core reset: core has %h, expected %h", cfg_all, kept));
    apb_read(12'h020, rdata, error);
    check(!error && !rdata[2], $sformatf("test mode APB reset after a core reset: STATUS %h", rdata));
    check_registers(CONFIG_RESET, "test mode APB reset after a core reset");

    // The next write sends all five registers
    config_write(12'h004, 32'd7, error, aborted);
    expect_core("first write after the test mode APB reset");
    wait_settled();
    test_mode = 1'b0;
  endtask

  // SRAM TEST PORT DRIVER
  logic [63:0] expected_dout;
  int          read_faults = 0;
  int          reads = 0;

  // Presents one access for one cycle, from falling edge to falling edge
  task automatic test_access(input int sel, input bit write, input bit read, input logic [8:0] address,
                             input logic [63:0] data, input logic [63:0] mask);
    tst_sel = 4'(sel);
    tst_men = 1'b1;
    tst_wen = write;
    tst_ren = read;
    tst_addr = address;
    tst_din = data;
    tst_bm = mask;
    @(negedge clk);
    tst_men = 1'b0;
    tst_wen = 1'b0;
    tst_ren = 1'b0;
  endtask

  // Reads and checks tst_dout in the fourth cycle after the read is presented
  task automatic test_read(input int sel, input logic [8:0] address, input logic [63:0] expected);
    test_access(sel, 1'b0, 1'b1, address, 64'($urandom), 64'($urandom));
    @(negedge clk);
    @(negedge clk);
    @(negedge clk);
    reads++;
    if (tst_dout !== expected) begin
      read_faults++;
      $display("FAIL %0t: port %0d address %0d read %h, expected %h", $realtime, sel, address, tst_dout, expected);
    end
  endtask

  // TEST: SRAM TEST SEQUENCE
  task automatic test_sram(input bit busy);
    logic [63:0] contents [9][4];
    logic [8:0]  addresses [4];
    int          start;
    int          cycle;
    logic        saw_reset;

    traffic = busy;
    repeat ($urandom_range(5, 40)) @(posedge clk);

    // Entry, cycle by cycle
    @(negedge clk);
    tst_en = 1'b1;
    @(posedge clk);
    @(negedge clk);
    check(!test_stop && !men_block && !bist_en, "test entry: cycle 1");
    @(negedge clk);
    check(test_stop && men_block && test_clock_on && !bist_en && bist_men == '0, "test entry: cycle 2");
    @(negedge clk);
    check(test_stop && men_block && test_clock_on && bist_en && bist_men == '0, "test entry: cycle 3");

    // Every macro and port, same addresses with distinct data
    for (int k = 0; k < 4; k++)
      addresses[k] = (k == 0) ? 9'd0 : (k == 1) ? 9'd255 : 9'($urandom_range(1, 254));
    for (int s = 0; s < 9; s++) begin
      for (int k = 0; k < 4; k++) begin
        logic [63:0] data = {$urandom, $urandom};
        logic [63:0] mask = {$urandom, $urandom};
        logic [63:0] width = (s >= 7) ? 64'h0000_0000_FFFF_FFFF : '1;
        int store = (s == 8) ? 7 : s;
        if (s != 8) begin
          test_access(s, 1'b1, 1'b0, addresses[k], data, '1);
          contents[store][k] = data & width;
        end
        // A masked write over it
        test_access(s, 1'b1, 1'b0, addresses[k], ~data, mask);
        contents[store][k] = ((contents[store][k] & ~mask) | (~data & mask)) & width;
      end
    end
    for (int s = 0; s < 9; s++) begin
      int store = (s >= 7) ? 7 : s;
      for (int k = 0; k < 4; k++)
        test_read(s, addresses[k], contents[store][k]);
    end

    // Upper half of the 512-word macros
    test_access(3, 1'b1, 1'b0, 9'd511, 64'h0123_4567_89AB_CDEF, '1);
    test_read(3, 9'd511, 64'h0123_4567_89AB_CDEF);
    test_read(3, addresses[1], contents[3][1]);

    // Write-through read and back-to-back reads of different ports
    test_access(6, 1'b1, 1'b1, 9'd77, 64'hFEDC_BA98_7654_3210, '1);
    @(negedge clk);
    @(negedge clk);
    @(negedge clk);
    check(tst_dout === 64'hFEDC_BA98_7654_3210, "write-through read");
    test_access(0, 1'b0, 1'b1, addresses[0], '0, '0);
    test_access(1, 1'b0, 1'b1, addresses[0], '0, '0);
    @(negedge clk);
    @(negedge clk);
    check(tst_dout === contents[0][0], "first of two reads in a row");
    @(negedge clk);
    check(tst_dout === contents[1][0], "second of two reads in a row");

    // Ports 9 to 15 reach no macro and read zero
    test_access(12, 1'b1, 1'b0, addresses[0], '1, '1);
    test_read(0, addresses[0], contents[0][0]);
    test_read(9, addresses[0], 64'd0);

    // No BIST enable in scan shift
    @(negedge clk);
    scan_en = 1'b1;
    tst_sel = 4'd2;
    tst_men = 1'b1;
    tst_ren = 1'b1;
    @(negedge clk);
    @(negedge clk);
    check(bist_men == '0, "BIST enable in scan shift");
    tst_men = 1'b0;
    tst_ren = 1'b0;
    scan_en = 1'b0;
    @(negedge clk);

    // Exit, cycle by cycle, then the core reset
    tst_en = 1'b0;
    @(negedge clk);
    check(bist_en && test_stop, "test exit: cycle 1");
    @(negedge clk);
    check(bist_en && test_stop && bist_men == '0, "test exit: cycle 2");
    @(negedge clk);
    check(!bist_en && men_block && test_stop && test_clock_on && !core_reset_req, "test exit: cycle 3");
    start = 0;
    saw_reset = 1'b0;
    for (cycle = 0; cycle < RESTART_CYCLES + 4; cycle++) begin
      @(negedge clk);
      if (core_reset_req)
        start++;
      if (!core_rst_n)
        saw_reset = 1'b1;
      if (cycle < RESTART_CYCLES)
        check(core_reset_req && !test_stop && !men_block && !core_rst_n, $sformatf("test exit: restart cycle %0d", cycle));
    end
    check(start == RESTART_CYCLES && saw_reset && core_rst_n && !core_reset_req, $sformatf("core reset request lasted %0d cycles", start));
    check(!test_stop && !men_block && !test_clock_on && !bist_en, "test over");
    traffic = 1'b0;
  endtask

  // TEST: CORE RESET DURING THE TEST, TEST MODE
  task automatic test_sram_reset();
    @(negedge clk);
    tst_en = 1'b1;
    repeat (6) @(negedge clk);
    check(bist_en, "test not active");
    rst_n = 1'b0;
    #1;
    check(!bist_en && !men_block && !test_stop && !core_reset_req, "core reset leaves the test at once");
    #(core_reset_length());
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    check(bist_en && test_stop, "test entered again after the core reset");
    tst_en = 1'b0;
    repeat (RESTART_CYCLES + 8) @(negedge clk);
    check(!test_stop && !bist_en && core_rst_n, "test left after the core reset");

    // In test mode the request never reaches the reset synchronizer
    test_mode = 1'b1;
    tst_en = 1'b1;
    repeat (6) @(negedge clk);
    tst_en = 1'b0;
    for (int i = 0; i < RESTART_CYCLES + 6; i++) begin
      @(negedge clk);
      check(!core_reset_req && core_rst_n, "core reset request in test mode");
    end
    test_mode = 1'b0;
  endtask

  // TEST: COUNTER READS ACROSS AN SRAM TEST RESTART
  // The restart begins at every 1 ns step of the three apb_pclk cycles for
  // which a counter read's request is up, so every phase against apb_pclk is
  // met before the serve, while the acknowledge crosses and after it.
  task automatic test_restart_status();
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int errors = 0;
    int values = 0;
    int caught = 0;
    int points = int'(3 * apb_period);

    clear_status_model();
    for (int p = 0; p < points; p++) begin
      logic [11:0] address = 12'h024 + 12'(4 * (p % 3));
      logic [31:0] counted;
      realtime offset = 0.5 + p;
      realtime start;
      realtime target;
      realtime settle;

      // Counters away from their reset values
      status_events(8);
      counted = (address == 12'h024) ? {16'd0, 16'(frames)} : (address == 12'h028) ? {12'd0, 20'(stripe_value)} : stalls;

      // Test entry
      @(negedge clk);
      tst_en = 1'b1;
      repeat (6) @(negedge clk);
      check(bist_en, "SRAM test not active before the exit");

      // The read's request rises three apb_pclk cycles after this edge, and
      // the restart 3.5 clk cycles after tst_en falls. The high phase after the
      // fall is stretched to place the restart exactly offset ns after the
      // request.
      @(posedge apb_pclk);
      start = $realtime;
      target = start + 3 * apb_period + offset;
      fork
        apb_transfer(1'b0, address, '0, rdata, error, aborted);
        begin
          realtime stretch;
          @(negedge clk);
          while (target - $realtime - 3.5 * clk_period >= clk_period)
            @(negedge clk);
          stretch = target - $realtime - 3.5 * clk_period;
          tst_en = 1'b0;
          #0.1;
          clk_period = clk_nominal + 2.0 * stretch;
          @(posedge clk);
          #0.1;
          clk_period = clk_nominal;
        end
      join

      check(restart_time > start && raise_time > start, $sformatf("restart at %.1f ns: no request or no restart", offset));
      check(restart_time - raise_time > offset - 0.001 && restart_time - raise_time < offset + 0.001,
            $sformatf("restart at %.1f ns: request at %.3f ns, restart at %.3f ns", offset, raise_time, restart_time));
      if (restart_caught)
        caught++;

      // PSLVERR, or the value from before the restart
      if (error)
        errors++;
      else
        values++;
      check(!aborted && (error ? rdata === '0 : rdata === counted),
            $sformatf("%h read across a restart at %.1f ns: %h, expected PSLVERR or %h", address, offset, rdata, counted));

      // First read allowed after the restart
      wait (!core_reset_req && core_rst_n);
      clear_status_model();
      settle = restart_end + 3 * clk_period + apb_period;
      if ($realtime < settle)
        #(settle - $realtime);
      apb_read(address, rdata, error);
      check(!error && rdata === '0, $sformatf("first %h read after a restart at %.1f ns: %h, PSLVERR %0d", address, offset, rdata, error));
    end

    $display("restart sweep at clk %.2f ns: %0d points, %0d with a request up, %0d PSLVERR, %0d values", clk_nominal, points, caught, errors, values);
    check(caught >= 40, $sformatf("only %0d restarts met a status request", caught));
    check(errors > 0 && values > 0, "restart sweep missed an outcome");
    wait_settled();
    check_status("after the restart sweep");
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] rdata;
    bit error;

    wait_apb(3);
    both_reset();
    history_on = 1'b1;

    test_register_map();
    test_status();
    test_ratios();
    test_reset_sweep(0);
    test_reset_sweep(1);
    test_reset_sweep(2);
    test_status_reset();
    test_apb_reset_test_mode();
    test_sram(1'b0);
    test_sram(1'b1);
    test_sram_reset();
    test_restart_status();

    check(config_faults == 0, $sformatf("%0d core configuration values never written", config_faults));
    check(config_changes > 100, $sformatf("only %0d core configuration changes seen", config_changes));
    check(edge_faults == 0 && edge_checks > 0, $sformatf("%0d enables near %0d BIST_EN edges", edge_faults, edge_checks));
    check(scan_faults == 0, "macro enable in scan shift");
    check(read_faults == 0 && reads > 0, $sformatf("%0d of %0d test reads wrong", read_faults, reads));
    check(stale_serves == 0, $sformatf("%0d stale status requests served", stale_serves));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $error("register file, reset or SRAM test mismatches");
    $finish;
  end

  // WATCHDOG
  initial begin
    #50ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $error("control unit test did not finish");
    $finish;
  end

endmodule
