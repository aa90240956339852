// Reset synchronizer that asserts at once and releases on the second clock edge.
module rfs_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1_qn;
  logic stage2_qn;

  // The cells have only QN, so each stage's true output is an inverter after it.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (~stage1_qn),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  assign rst_sync_n = ~stage2_qn;

endmodule
