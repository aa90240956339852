// Eight-entry queue of window descriptors, from the footprint until each window starts.
module rfs_desc_queue
  import rfs_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  input  logic       push_valid,
  output logic       push_ready,
  input  desc_t      push_desc,

  input  logic       pop,

  output logic [3:0] head,
  output logic [3:0] tail,
  output desc_t      entries [8]
);

  logic push;

  assign push_ready = (tail ^ head) != 4'b1000;
  assign push       = push_valid && push_ready;

  // POINTERS
  // Bit 3 is the wrap bit, so head == tail is empty and a difference in bit 3 alone is full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= tail + 4'd1;
      end
      if (pop) begin
        head <= head + 4'd1;
      end
    end
  end

  // ENTRIES
  // An entry is written once and then held until its window starts, behind its own gate.
  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic  entry_clock;
    desc_t entry;

    rfs_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail[2:0] == 3'(index)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= push_desc;
    end

    assign entries[index] = entry;
  end

endmodule
