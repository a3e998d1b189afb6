// Scan shift of every chain of the routed netlist, with SRAM enables watched.
module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "scan_chains.svh"

  localparam realtime PERIOD = 40.0ns;   // shift clock, 25 MHz
  localparam int PATTERN = 64;
  localparam int TAIL = 8;

  // DUT
  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        apb_presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic        pix_ready;
  logic        msk_ready;
  logic        out_valid;
  logic        out_eof;
  logic [31:0] out_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [63:0] tst_dout;

  venc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .pix_valid   (1'b0),
    .pix_ready   (pix_ready),
    .pix_sof     (1'b0),
    .pix_data    (16'h0),
    .msk_valid   (1'b0),
    .msk_ready   (msk_ready),
    .msk_sof     (1'b0),
    .msk_data    (32'h0),
    .out_valid   (out_valid),
    .out_ready   (1'b0),
    .out_eof     (out_eof),
    .out_data    (out_data),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tst_en      (1'b0),
    .tst_sel     (4'h0),
    .tst_addr    (9'h0),
    .tst_men     (1'b0),
    .tst_wen     (1'b0),
    .tst_ren     (1'b0),
    .tst_din     (64'h0),
    .tst_bm      (64'h0),
    .tst_dout    (tst_dout)
  );

  // STIMULUS
  // Zeros that fill the longest chain, then the pattern: 16 ones, 16 zeros
  // and 32 alternating bits, then zeros.
  int longest = 0;
  int preamble;

  function automatic logic pattern_bit(int index);
    int offset = index - preamble;
    if (offset < 0 || offset >= PATTERN)
      return 1'b0;
    if (offset < 16)
      return 1'b1;
    if (offset < 32)
      return 1'b0;
    return offset % 2 == 0;
  endfunction

  // SRAM enables are sampled here, a quarter period ahead of each rising edge.
  event sample_point;
  int monitors = 0;
  int enable_faults = 0;

  int errors [CHAINS];
  int first_one [CHAINS];
  bit passed;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    foreach (LENGTH[chain])
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    preamble = longest + TAIL;
    foreach (errors[chain]) begin
      errors[chain] = 0;
      first_one[chain] = -1;
    end

    for (int cycle = 0; cycle < longest + preamble + PATTERN + TAIL; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(cycle);
      #(PERIOD / 4);

      // Before rising edge n, a chain of L flops shows the bit that entered before edge n - L.
      -> sample_point;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && scan_out[chain] !== pattern_bit(cycle - LENGTH[chain]))
          errors[chain]++;
        if (scan_out[chain] === 1'b1 && first_one[chain] < 0)
          first_one[chain] = cycle - preamble;
      end
      #(PERIOD / 4);
      clk = 1'b1;
      apb_pclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      apb_pclk = 1'b0;
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++)
      $display("  chain %0d on %s: %0d flops, pattern out after %0d shifts, %0d bits wrong",
               chain, CLOCK[chain], LENGTH[chain], first_one[chain], errors[chain]);
    $display("  SRAM enables watched on %0d of %0d macros, %0d samples with an enable not 0 during shift",
             monitors, MACROS, enable_faults);
    passed = monitors == MACROS && enable_faults == 0;
    foreach (errors[chain])
      passed &= errors[chain] == 0 && first_one[chain] == LENGTH[chain];
    if (passed)
      $display("PASS scan: %0d chains shifted intact after exactly their length, no SRAM enable during shift", CHAINS);
    else
      $error("FAIL scan: a chain lost, added or changed bits, or an SRAM enable was not 0 during shift");
    $finish;
  end

endmodule

// Memory enables of one macro, bound into each SRAM model.
module scan_enable_monitor #(parameter int WIDTH = 2) (
  input logic [WIDTH-1:0] enables
);

  initial
    scan_tb.monitors++;

  always @(scan_tb.sample_point)
    if (scan_tb.scan_en && enables !== '0) begin
      scan_tb.enable_faults++;
      if (scan_tb.enable_faults <= 10)
        $display("  memory enable %b in %m at %t while scan_en is 1", enables, $realtime);
    end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist scan_enable_monitor #(.WIDTH(2)) u_scan_monitor (
  .enables ({A_MEN, A_BIST_MEN})
);

bind RM_IHPSG13_2P_256x32_c2_bm_bist scan_enable_monitor #(.WIDTH(4)) u_scan_monitor (
  .enables ({A_MEN, A_BIST_MEN, B_MEN, B_BIST_MEN})
);
