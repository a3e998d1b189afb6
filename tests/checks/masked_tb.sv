// One stripe with every macroblock masked, then idle, on the RTL.
module masked_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "venc_stimulus.svh"

  logic [31:0] all_masked [3] = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF};
  bit frame_done;

  // The resets are over by 200 ns, where the activity window starts.
  initial begin
    #(DRIVE_SKEW);
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(4 * APB_PERIOD);
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    apb_write(12'h004, 1);
    repeat (40)
      @(posedge clk);
    #(DRIVE_SKEW);
    fork
      send_mask(all_masked);
      send_pixels(WIDTH * LINES);
    join
    wait_frame_end(100000, frame_done);
    repeat (2000)
      @(posedge clk);

    if (frame_done)
      $display("  all-masked stripe coded, run ends at %0.1f ns", $realtime);
    else
      $error("FAIL multipliers: the all-masked stripe did not come out");
    $finish;
  end

endmodule
