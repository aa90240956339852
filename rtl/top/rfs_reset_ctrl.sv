// Reset synchronizers and the registered resets of the core logic, the L2, the lanes and the APB bridge.
module rfs_reset_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,

  output logic       core_reset_sync_n,   // asserts at once, closes the core ports
  output logic       top_reset_n,
  output logic       l2_reset_n,
  output logic [3:0] lane_reset_n,

  output logic       apb_reset_sync_n,    // asserts at once, closes PREADY
  output logic       bridge_reset_n
);

  // CORE RESET
  rfs_reset_sync u_core_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_reset_sync_n)
  );

  // One register per consumer, so every synchronous reset behind it is clocked and timed.
  always_ff @(posedge clk) begin
    top_reset_n  <= core_reset_sync_n;
    l2_reset_n   <= core_reset_sync_n;
    lane_reset_n <= {4{core_reset_sync_n}};
  end

  // APB RESET
  rfs_reset_sync u_apb_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .rst_sync_n  (apb_reset_sync_n)
  );

  logic bridge_reset_stage;

  always_ff @(posedge pclk) begin
    bridge_reset_stage <= apb_reset_sync_n;
    bridge_reset_n     <= bridge_reset_stage;
  end

endmodule
