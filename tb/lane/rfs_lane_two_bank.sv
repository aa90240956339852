// Two-bank lane under the lane testbench.
module rfs_lane_two_bank;
  defparam rfs_lane_tb.dut.L1_BANKS = 2;

  initial $display("lane under test: %0d L1 banks", rfs_lane_tb.dut.L1_BANKS);
endmodule
