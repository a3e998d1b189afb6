// Sets the transform lane count of the testbench's design for the lane-count runs.
module lanes_override;

  defparam venc_tb.dut.TRANSFORM_LANES = `LANES;

endmodule
