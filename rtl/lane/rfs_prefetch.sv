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

  // NEXT PREFETCH LOOKUP
  output logic       prefetch_valid,
  output logic [3:0] prefetch_slot,
  output logic [4:1] prefetch_row,       // one-hot tile row, none for row 0
  output logic [1:0]  prefetch_column,
  output logic [33:0] prefetch_tile0,
  output logic [11:0] prefetch_stride,
  output logic [13:0] prefetch_stride3,
  input  logic       prefetch_take
);

  logic [3:0]  pointer;
  logic        loaded;
  logic [14:0] remaining;

  // LAST RECTANGLE WALKED
  logic        previous_valid;
  logic [9:0]  previous_tx0;
  logic [10:0] previous_tx1;
  logic [10:0] previous_ty0;
  logic [11:0] previous_ty1;

  // DESCRIPTOR FETCH
  // The walked descriptor's rectangle is registered before the compare against the previous
  // one, which keeps the queue read and the compare in separate cycles.
  logic        fetched;
  logic        held_invalid;
  logic        held_first;
  logic [9:0]  held_tx0;
  logic [10:0] held_ty0;
  logic [1:0]  held_ntx_m1;
  logic [2:0]  held_nty_m1;
  logic [33:0] held_tile0;
  logic [11:0] held_stride;

  always_ff @(posedge clk) begin
    if (!fetched) begin
      held_tile0   <= entries[pointer[2:0]].tile0;
      held_stride  <= entries[pointer[2:0]].stride;
      held_invalid <= entries[pointer[2:0]].invalid;
      held_first   <= entries[pointer[2:0]].first;
      held_tx0     <= entries[pointer[2:0]].tx0;
      held_ty0     <= entries[pointer[2:0]].ty0;
      held_ntx_m1  <= entries[pointer[2:0]].ntx_m1;
      held_nty_m1  <= entries[pointer[2:0]].nty_m1;
    end
  end

  // COALESCING
  // Tiles inside the previous descriptor's rectangle were looked up for it already, when
  // both belong to one job.
  logic [2:0]  column_inside;
  logic [4:0]  row_inside;
  logic [14:0] walk_slots;

  always_comb begin
    for (int column = 0; column < 3; column++) begin
      column_inside[column] = 11'(held_tx0) + 11'(column) >= 11'(previous_tx0)
                           && 11'(held_tx0) + 11'(column) <= previous_tx1;
    end
    for (int row = 0; row < 5; row++) begin
      row_inside[row] = 12'(held_ty0) + 12'(row) >= 12'(previous_ty0)
                     && 12'(held_ty0) + 12'(row) <= previous_ty1;
    end
    walk_slots = rectangle_slots(held_ntx_m1, held_nty_m1);
    if (previous_valid && !held_first) begin
      for (int row = 0; row < 5; row++) begin
        for (int column = 0; column < 3; column++) begin
          if (row_inside[row] && column_inside[column]) begin
            walk_slots[3*row + column] = 1'b0;
          end
        end
      end
    end
    if (held_invalid) begin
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
    prefetch_slot   = '0;
    prefetch_row    = '0;
    prefetch_column = '0;
    for (int slot = 0; slot < 15; slot++) begin
      prefetch_slot          = prefetch_slot | (4'(slot) & {4{pick[slot]}});
      if (slot >= 3) begin
        prefetch_row[slot / 3] = prefetch_row[slot / 3] | pick[slot];
      end
      prefetch_column        = prefetch_column | (2'(slot % 3) & {2{pick[slot]}});
    end
  end

  assign prefetch_valid = loaded && remaining != '0;
  assign prefetch_tile0   = held_tile0;
  assign prefetch_stride  = held_stride;
  assign prefetch_stride3 = 14'(held_stride) + {1'b0, held_stride, 1'b0};

  // WALK
  // The walker stays at or ahead of the demand point. When demand has taken the descriptor
  // it walks, the walker finds itself one behind in the next cycle, drops the rest and
  // moves to the demand point; an extra tag lookup in that cycle is harmless.
  logic [3:0] distance;
  logic       behind;
  logic       present;
  logic [2:0] last_taken;

  assign distance   = pointer - demand_pointer;
  assign behind     = distance[3] && distance[2:0] != 3'd0;
  assign present    = pointer != tail;
  assign last_taken = demand_pointer[2:0] - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer        <= '0;
      fetched        <= 1'b0;
      loaded         <= 1'b0;
      remaining      <= '0;
      previous_valid <= 1'b0;
    end else if (behind) begin
      pointer        <= demand_pointer;
      fetched        <= 1'b0;
      loaded         <= 1'b0;
      previous_valid <= !entries[last_taken].invalid;
    end else if (!fetched) begin
      fetched <= present;
    end else if (!loaded) begin
      loaded         <= 1'b1;
      remaining      <= walk_slots;
      previous_valid <= !held_invalid;
    end else if (remaining == '0) begin
      pointer <= pointer + 4'd1;
      fetched <= 1'b0;
      loaded  <= 1'b0;
    end else if (prefetch_take) begin
      remaining <= remaining & ~pick;
    end
  end

  // The previous rectangle is kept by its first and last tile column and row. After a jump
  // it is the rectangle of the last descriptor that demand took.
  logic [10:0] taken_tx1;
  logic [11:0] taken_ty1;
  logic [10:0] held_tx1;
  logic [11:0] held_ty1;

  assign taken_tx1 = 11'(entries[last_taken].tx0) + 11'(entries[last_taken].ntx_m1);
  assign taken_ty1 = 12'(entries[last_taken].ty0) + 12'(entries[last_taken].nty_m1);
  assign held_tx1  = 11'(held_tx0) + 11'(held_ntx_m1);
  assign held_ty1  = 12'(held_ty0) + 12'(held_nty_m1);

  always_ff @(posedge clk) begin
    if (behind) begin
      previous_tx0 <= entries[last_taken].tx0;
      previous_tx1 <= taken_tx1;
      previous_ty0 <= entries[last_taken].ty0;
      previous_ty1 <= taken_ty1;
    end else if (fetched && !loaded) begin
      previous_tx0 <= held_tx0;
      previous_tx1 <= held_tx1;
      previous_ty0 <= held_ty0;
      previous_ty1 <= held_ty1;
    end
  end

endmodule
