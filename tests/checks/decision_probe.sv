// Counts the top-level testbench's stripe decisions at which the RBUF level moved in the decision cycle.
module decision_probe;

  timeunit 1ns;
  timeprecision 1ps;

  logic [9:0] level_before;
  logic [9:0] tag_before;

  initial
    venc_tb.decision_probe_on = 1'b1;

  // mask_take is high in the cycle after the decision cycle, so the level and
  // the tag of the decision cycle are those sampled at the edge before.
  always @(posedge venc_tb.clk) begin
    if (venc_tb.dut.mask_take === 1'b1) begin
      if (level_before > tag_before)
        venc_tb.decision_writes++;
      if (level_before < tag_before)
        venc_tb.decision_reads++;
    end
    level_before = venc_tb.dut.rbuf_level;
    tag_before = venc_tb.dut.tag_level;
  end

endmodule
