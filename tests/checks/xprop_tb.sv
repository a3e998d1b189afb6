// Control outputs of the RTL stay known from all-X once the resets have acted.
module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "venc_stimulus.svh"

  localparam realtime CORE_RESET = 4 * APB_PERIOD;   // rst_n alone, and both together
  localparam realtime APB_RESET = 2 * APB_PERIOD;    // longer than 4 clk cycles

  // WATCH
  // A domain is watched from the second rising edge of its clock after its
  // reset is first asserted, and sampled at every falling edge after that.
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  int core_samples = 0;
  int apb_samples = 0;
  int unknown [string];

  function automatic void note(string name, logic [7:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name))
        $display("  %s is unknown at %t", name, $realtime);
      unknown[name] = unknown.exists(name) ? unknown[name] + 1 : 1;
    end
  endfunction

  initial begin
    wait (rst_n === 1'b0);
    repeat (2)
      @(posedge clk);
    core_armed = 1'b1;
  end

  initial begin
    wait (apb_presetn === 1'b0);
    repeat (2)
      @(posedge apb_pclk);
    apb_armed = 1'b1;
  end

  always @(negedge clk)
    if (core_armed) begin
      core_samples++;
      note("pix_ready", pix_ready);
      note("msk_ready", msk_ready);
      note("out_valid", out_valid);
      note("out_eof", out_eof);
      note("scan_out", scan_out);
    end

  always @(negedge apb_pclk)
    if (apb_armed) begin
      apb_samples++;
      note("apb_pready", apb_pready);
      note("apb_pslverr", apb_pslverr);
    end

  // RUN
  logic [31:0] mixed [3] = '{32'hA5A5_5A5A, 32'h0F0F_F0F0, 32'h0000_3C3C};
  logic [31:0] id;
  bit unknown_at_start;
  bit frame_done;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #(DRIVE_SKEW / 2);
    unknown_at_start = $isunknown({pix_ready, msk_ready, out_valid, out_eof, apb_pready, apb_pslverr});
    #(DRIVE_SKEW / 2);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(CORE_RESET);
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    apb_access(1'b0, 12'h000, '0, id);
    apb_write(12'h004, 1);
    repeat (40)
      @(posedge clk);
    #(DRIVE_SKEW);
    fork
      send_mask(mixed);
      send_pixels(WIDTH * LINES);
    join
    wait_frame_end(100000, frame_done);

    // Each reset alone, in the middle of the next frame
    fork
      send_mask(mixed);
      send_pixels(2000);
    join
    rst_n = 1'b0;
    #(CORE_RESET);
    rst_n = 1'b1;
    repeat (100)
      @(posedge clk);
    apb_presetn = 1'b0;
    #(APB_RESET);
    apb_presetn = 1'b1;
    apb_access(1'b0, 12'h000, '0, id);
    repeat (1000)
      @(posedge clk);

    // VERDICT
    foreach (unknown[name])
      $display("  %s unknown in %0d cycles", name, unknown[name]);
    if (!unknown_at_start)
      $error("FAIL xprop: the control outputs were known before any reset, so the run did not start from X");
    else if (!frame_done)
      $error("FAIL xprop: the first frame did not come out");
    else if (unknown.size() != 0)
      $error("FAIL xprop: %0d control outputs unknown after reset", unknown.size());
    else
      $display("PASS xprop: no control output unknown in %0d clk and %0d apb_pclk cycles after reset", core_samples, apb_samples);
    $finish;
  end

endmodule
