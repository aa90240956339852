// One window buffer of four storage groups of four slots, each group written by its own bank.
module rfs_window_buffer #(
  parameter int L1_BANKS = 4
) (
  input  logic                                       clk,
  input  logic                                       scan_en,
  input  logic [L1_BANKS-1:0]                        write_enable,
  input  logic [L1_BANKS-1:0][3-$clog2(L1_BANKS):0]  write_slot,    // {g[1:BankBits], index}
  input  logic [L1_BANKS-1:0][319:0]                 write_data,
  output logic [3:0][103:0][9:0]                     samples        // by group, below
);

  // A group's samples: index 0 at 0 to 31 and index 1 at 32 to 63 (8r + c), index 2 at 64 to
  // 87 (6r + c, tile columns 0 to 5) and index 3 at 88 to 103 (8r + c, tile rows 0 and 1).
  localparam int BankBits = $clog2(L1_BANKS);
  localparam int SlotBits = 4 - BankBits;

  for (genvar group = 0; group < 4; group++) begin : g_group
    localparam int Bank = group % L1_BANKS;

    for (genvar index = 0; index < 4; index++) begin : g_slot
      localparam int Rows    = (index == 3) ? 2 : 4;
      localparam int Columns = (index == 2) ? 6 : 8;
      localparam int Base    = (index == 3) ? 88 : 32 * index;

      logic                          slot_clk;
      logic [Rows*Columns-1:0][9:0]  slot_data;
      logic [Rows*Columns-1:0][9:0]  slot_next;

      rfs_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable[Bank] && write_slot[Bank] == SlotBits'(((group >> BankBits) << 2) + index)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      for (genvar row = 0; row < Rows; row++) begin : g_row
        for (genvar column = 0; column < Columns; column++) begin : g_column
          assign slot_next[Columns*row + column] = write_data[Bank][10*(8*row + column) +: 10];
          assign samples[group][Base + Columns*row + column] = slot_data[Columns*row + column];
        end
      end

      always_ff @(posedge slot_clk) begin
        slot_data <= slot_next;
      end
    end
  end

endmodule
