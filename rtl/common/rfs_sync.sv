// Two-flop synchronizer for a level that crosses into the clk domain.
module rfs_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  // No reset, so the flops follow the source within two edges in every reset state.
  always_ff @(posedge clk) begin
    stage1 <= d;
    q      <= stage1;
  end

endmodule
