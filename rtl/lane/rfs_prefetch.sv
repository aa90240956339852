// Prefetch walker and coalescer: tag-only lookups for the descriptors ahead of the demand point.
module rfs_prefetch
  import rfs_pkg::*;
#(
  parameter int L1_BANKS = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // DESCRIPTOR QUEUE
  input  desc_t               entries [8],
  input  logic [3:0]          tail,
  input  logic [3:0]          demand_pointer,

  // Banks with no demand pick and no fill waiting this cycle
  input  logic [L1_BANKS-1:0] bank_free,

  // NEXT PREFETCH LOOKUP, IN ONE BANK AT MOST
  // A free bank always takes it, so the walker moves on without waiting for the issue.
  output logic [L1_BANKS-1:0] prefetch_valid,
  output logic [4:1]          prefetch_row,       // one-hot tile row, none for row 0
  output logic [1:0]          prefetch_column,
  output logic [33:0]         prefetch_tile0,
  output logic [11:0]         prefetch_stride,
  output logic [13:0]         prefetch_stride3,
  output logic [3:0]          prefetch_ty0,
  output logic [1:0]          prefetch_tx0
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
  // The lowest remaining tile whose bank, (tx + ty) mod L1_BANKS, is free this cycle. Each
  // slot's bank is registered while the descriptor loads, to keep the adder off the pick.
  logic [14:0][L1_BANKS-1:0] slot_bank;
  logic [14:0]               eligible;
  logic [14:0]               pick;
  logic                      issued;

  always_ff @(posedge clk) begin
    logic [1:0] group;
    if (!loaded) begin
      for (int slot = 0; slot < 15; slot++) begin
        group           = held_tx0[1:0] + held_ty0[1:0] + 2'(slot / 3 + slot % 3);
        slot_bank[slot] <= L1_BANKS'(1) << (32'(group) % L1_BANKS);
      end
    end
  end

  always_comb begin
    logic seen;
    for (int slot = 0; slot < 15; slot++) begin
      eligible[slot] = remaining[slot] && |(slot_bank[slot] & bank_free);
    end
    seen = 1'b0;
    for (int slot = 0; slot < 15; slot++) begin
      pick[slot] = eligible[slot] && !seen;
      seen = seen || eligible[slot];
    end
    issued          = loaded && seen;
    prefetch_valid  = '0;
    prefetch_row    = '0;
    prefetch_column = '0;
    for (int slot = 0; slot < 15; slot++) begin
      prefetch_valid = prefetch_valid | (slot_bank[slot] & {L1_BANKS{loaded && pick[slot]}});
      if (slot >= 3) begin
        prefetch_row[slot / 3] = prefetch_row[slot / 3] | pick[slot];
      end
      prefetch_column = prefetch_column | (2'(slot % 3) & {2{pick[slot]}});
    end
  end

  assign prefetch_tile0   = held_tile0;
  assign prefetch_stride  = held_stride;
  assign prefetch_stride3 = 14'(held_stride) + {1'b0, held_stride, 1'b0};
  assign prefetch_ty0     = held_ty0[3:0];
  assign prefetch_tx0     = held_tx0[1:0];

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
    end else if (issued) begin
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
