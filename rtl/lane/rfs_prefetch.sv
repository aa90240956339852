// Prefetch walker and coalescer: tag-only lookups for the descriptors ahead of the demand point.
module rfs_prefetch
  import rfs_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // DESCRIPTOR QUEUE
  input  desc_t      entries [8],
  input  logic [3:0] tail,
  input  logic [3:0] demand_pointer,
  input  logic       demand_start,

  // NEXT PREFETCH LOOKUP
  output logic       prefetch_valid,
  output logic [3:0] prefetch_slot,
  output logic [2:0] prefetch_entry,
  input  logic       prefetch_take
);

  logic [3:0]  pointer;
  logic        loaded;
  logic [14:0] remaining;

  // LAST RECTANGLE WALKED
  logic        previous_valid;
  logic [9:0]  previous_tx0;
  logic [10:0] previous_ty0;
  logic [1:0]  previous_ntx_m1;
  logic [2:0]  previous_nty_m1;

  function automatic logic [14:0] rectangle_slots(logic [1:0] columns_m1, logic [2:0] rows_m1);
    logic [14:0] slots;
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 3; column++) begin
        slots[3*row + column] = (3'(row) <= rows_m1) && (2'(column) <= columns_m1);
      end
    end
    return slots;
  endfunction

  // COALESCING
  // Tiles inside the previous descriptor's rectangle were looked up for it already, when
  // both belong to one job.
  logic        current_invalid;
  logic        current_first;
  logic [9:0]  current_tx0;
  logic [10:0] current_ty0;
  logic [1:0]  current_ntx_m1;
  logic [2:0]  current_nty_m1;
  logic [2:0]  column_inside;
  logic [4:0]  row_inside;
  logic [14:0] walk_slots;

  assign current_invalid = entries[pointer[2:0]].invalid;
  assign current_first   = entries[pointer[2:0]].first;
  assign current_tx0     = entries[pointer[2:0]].tx0;
  assign current_ty0     = entries[pointer[2:0]].ty0;
  assign current_ntx_m1  = entries[pointer[2:0]].ntx_m1;
  assign current_nty_m1  = entries[pointer[2:0]].nty_m1;

  always_comb begin
    for (int column = 0; column < 3; column++) begin
      column_inside[column] = 11'(current_tx0) + 11'(column) >= 11'(previous_tx0)
                           && 11'(current_tx0) + 11'(column) <= 11'(previous_tx0) + 11'(previous_ntx_m1);
    end
    for (int row = 0; row < 5; row++) begin
      row_inside[row] = 12'(current_ty0) + 12'(row) >= 12'(previous_ty0)
                     && 12'(current_ty0) + 12'(row) <= 12'(previous_ty0) + 12'(previous_nty_m1);
    end
    walk_slots = rectangle_slots(current_ntx_m1, current_nty_m1);
    if (previous_valid && !current_first) begin
      for (int row = 0; row < 5; row++) begin
        for (int column = 0; column < 3; column++) begin
          if (row_inside[row] && column_inside[column]) begin
            walk_slots[3*row + column] = 1'b0;
          end
        end
      end
    end
    if (current_invalid) begin
      walk_slots = '0;
    end
  end

  // NEXT TILE
  logic [14:0] pick;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int slot = 0; slot < 15; slot++) begin
      pick[slot] = remaining[slot] && !seen;
      seen = seen || remaining[slot];
    end
    prefetch_slot = '0;
    for (int slot = 0; slot < 15; slot++) begin
      prefetch_slot = prefetch_slot | (4'(slot) & {4{pick[slot]}});
    end
  end

  assign prefetch_valid = loaded && remaining != '0;
  assign prefetch_entry = pointer[2:0];

  // WALK
  // The walker stays at or ahead of the demand point. When demand takes the descriptor it
  // is walking, it drops the rest and moves past it.
  logic overtaken;
  logic present;

  assign overtaken = demand_start && demand_pointer == pointer;
  assign present   = pointer != tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer        <= '0;
      loaded         <= 1'b0;
      remaining      <= '0;
      previous_valid <= 1'b0;
    end else if (overtaken) begin
      pointer        <= pointer + 4'd1;
      loaded         <= 1'b0;
      previous_valid <= !current_invalid;
    end else if (!loaded && present) begin
      loaded         <= 1'b1;
      remaining      <= walk_slots;
      previous_valid <= !current_invalid;
    end else if (loaded && remaining == '0) begin
      pointer <= pointer + 4'd1;
      loaded  <= 1'b0;
    end else if (prefetch_take) begin
      remaining <= remaining & ~pick;
    end
  end

  always_ff @(posedge clk) begin
    if (overtaken || (!loaded && present)) begin
      previous_tx0    <= current_tx0;
      previous_ty0    <= current_ty0;
      previous_ntx_m1 <= current_ntx_m1;
      previous_nty_m1 <= current_nty_m1;
    end
  end

endmodule
