// One window buffer of fifteen tile slots, each written through its own clock gate.
module rfs_window_buffer (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               write_enable,
  input  logic [3:0]         write_slot,
  input  logic [319:0]       write_data,
  output logic [14:0][319:0] slots
);

  for (genvar s = 0; s < 15; s++) begin : g_slot
    logic         slot_clk;
    logic [319:0] slot_data;

    rfs_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_slot == 4'(s)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= write_data;
    end

    assign slots[s] = slot_data;
  end

endmodule
