// Ends a run at the close of its activity window.
module activity_window;

  timeunit 1ns;
  timeprecision 1ps;

  realtime window_end_ns;

  initial begin
    if (!$value$plusargs("window_end_ns=%f", window_end_ns))
      $fatal(1, "no +window_end_ns given");
    #(window_end_ns);
    $display("activity window closed at %0.1f ns", $realtime);
    $finish;
  end

endmodule
