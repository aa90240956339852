// Miss table of one L1 bank: one entry per tile in flight to the L2, with the window slots waiting for it.
module rfs_miss_table #(
  parameter int ENTRIES        = 8,
  parameter int PREFETCH_LIMIT = 6,  // entries in use above which a prefetch miss is dropped
  parameter int SLOT_BITS      = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,

  // R STAGE COMPARE
  input  logic                           compare_valid,
  input  logic [33:0]                    compare_tile,

  // W STAGE OPERATION
  input  logic                           op_valid,
  input  logic                           op_fill,
  input  logic                           op_demand,
  input  logic                           op_hit,
  input  logic [1:0]                     op_buffer,
  input  logic [SLOT_BITS-1:0]           op_slot,
  input  logic [33:0]                    op_tile,
  input  logic [3:0]                     op_row,
  input  logic [1:0]                     op_column,
  output logic                           replay,
  output logic [2:0]                     fill_enable,
  output logic [2:0][SLOT_BITS-1:0]      fill_slot,

  // NEXT REQUEST, TAKEN BY THE LANE'S ROUND ROBIN
  output logic                           request_valid,
  input  logic                           request_take,
  output logic [33:0]                    request_tile,
  output logic [3:0]                     request_row,
  output logic [1:0]                     request_column,

  output logic                           empty
);

  localparam int CountBits = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0]                          valid;
  logic [ENTRIES-1:0]                          sent;
  logic [ENTRIES-1:0][33:0]                    tile;
  logic [ENTRIES-1:0][3:0]                     row;
  logic [ENTRIES-1:0][1:0]                     column;
  logic [ENTRIES-1:0][2:0]                     waiting;
  logic [ENTRIES-1:0][2:0][SLOT_BITS-1:0]      slot;
  logic [CountBits-1:0]                        used;

  // FIRST FREE ENTRY
  logic [ENTRIES-1:0] free_pick;
  logic               any_free;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_pick[entry] = !valid[entry] && !seen;
      seen = seen || !valid[entry];
    end
    any_free = seen;
  end

  // WAITERS OF THE MATCHED ENTRY
  // The match vector was formed in R; an entry freed since then drops out here.
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] live_match;
  logic [2:0]         match_waiting;

  assign live_match = match & valid;

  always_comb begin
    match_waiting = '0;
    fill_slot     = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match_waiting = match_waiting | (waiting[entry] & {3{live_match[entry]}});
      for (int buffer = 0; buffer < 3; buffer++) begin
        fill_slot[buffer] = fill_slot[buffer] | (slot[entry][buffer] & {SLOT_BITS{live_match[entry]}});
      end
    end
  end

  // W STAGE DECISION
  // A window already waiting on the entry asks again only when the stride is narrower than
  // its rectangle. That second miss is replayed rather than overwriting the first slot.
  logic [2:0] op_waiting;
  logic       found;
  logic       waiter_taken;
  logic       lookup_miss;
  logic       allocate;
  logic       merge;
  logic       release_entry;

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_op_waiting
    assign op_waiting[buffer] = op_demand && op_buffer == 2'(buffer);
  end

  assign found         = |live_match;
  assign waiter_taken  = |(match_waiting & op_waiting);
  assign lookup_miss   = op_valid && !op_fill && !op_hit;
  assign allocate      = lookup_miss && !found && any_free && (op_demand || used < CountBits'(PREFETCH_LIMIT));
  assign merge         = lookup_miss && found && op_demand && !waiter_taken;
  assign replay        = lookup_miss && op_demand && (found ? waiter_taken : !any_free);
  assign release_entry = op_valid && op_fill;
  assign fill_enable   = match_waiting & {3{release_entry}};

  // R STAGE COMPARE
  // A tile allocated by the operation in W this cycle is matched by bypass, so a second miss
  // on it one cycle behind merges instead of allocating twice.
  logic bypass;

  assign bypass = allocate && (op_tile == compare_tile);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] <= compare_valid && ((valid[entry] && tile[entry] == compare_tile) || (bypass && free_pick[entry]));
    end
  end

  // REQUEST CHOICE
  // Round robin from the entry after the last one chosen. The choice is registered and moves
  // on only when the lane takes it, so the request port never waits on the pick.
  logic [ENTRIES-1:0] unsent;
  logic [ENTRIES-1:0] above_last;
  logic [ENTRIES-1:0] request_pick;
  logic [ENTRIES-1:0] request_after;
  logic [ENTRIES-1:0] chosen;
  logic               choose;

  assign unsent = valid & ~sent;
  assign choose = |unsent && (!request_valid || request_take);

  // Both priority picks run side by side, and the wrap only selects between them. The bits
  // above a pick are those with a candidate below them, which each chain has already formed.
  always_comb begin
    logic [ENTRIES-1:0] upper;
    logic [ENTRIES-1:0] upper_pick;
    logic [ENTRIES-1:0] lower_pick;
    logic [ENTRIES-1:0] upper_after;
    logic [ENTRIES-1:0] lower_after;
    logic               upper_seen;
    logic               lower_seen;
    upper      = unsent & above_last;
    upper_seen = 1'b0;
    lower_seen = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      upper_pick[entry]  = upper[entry] && !upper_seen;
      lower_pick[entry]  = unsent[entry] && !lower_seen;
      upper_after[entry] = upper_seen;
      lower_after[entry] = lower_seen;
      upper_seen = upper_seen || upper[entry];
      lower_seen = lower_seen || unsent[entry];
    end
    request_pick  = upper_seen ? upper_pick : lower_pick;
    request_after = upper_seen ? upper_after : lower_after;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      above_last    <= '0;
    end else if (choose) begin
      request_valid <= 1'b1;
      above_last    <= request_after;
    end else if (request_take) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      chosen <= request_pick;
    end
  end

  always_comb begin
    request_tile   = '0;
    request_row    = '0;
    request_column = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      request_tile   = request_tile | (tile[entry] & {34{chosen[entry]}});
      request_row    = request_row | (row[entry] & {4{chosen[entry]}});
      request_column = request_column | (column[entry] & {2{chosen[entry]}});
    end
  end

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      sent  <= '0;
      used  <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate && free_pick[entry]) begin
          valid[entry] <= 1'b1;
          sent[entry]  <= 1'b0;
        end else begin
          if (release_entry && live_match[entry]) begin
            valid[entry] <= 1'b0;
          end
          if (choose && request_pick[entry]) begin
            sent[entry] <= 1'b1;
          end
        end
      end
      if (allocate) begin
        used <= used + 1'b1;
      end else if (release_entry && found) begin
        used <= used - 1'b1;
      end
    end
  end

  // Tiles and waiters hold for the life of an entry, so each sits behind a clock gate. A
  // waiter is written whole at allocation and when a demand miss merges into its buffer.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        tile_clock;
    logic [33:0] entry_tile;
    logic [3:0]  entry_row;
    logic [1:0]  entry_column;

    rfs_clock_gate u_tile_gate (
      .clk         (clk),
      .enable      (allocate && free_pick[entry]),
      .test_enable (test_enable),
      .gated_clk   (tile_clock)
    );

    always_ff @(posedge tile_clock) begin
      entry_tile   <= op_tile;
      entry_row    <= op_row;
      entry_column <= op_column;
    end

    assign tile[entry]   = entry_tile;
    assign row[entry]    = entry_row;
    assign column[entry] = entry_column;

    for (genvar buffer = 0; buffer < 3; buffer++) begin : g_waiter
      logic                 waiter_clock;
      logic                 waiter_flag;
      logic [SLOT_BITS-1:0] waiter_slot;

      rfs_clock_gate u_waiter_gate (
        .clk         (clk),
        .enable      ((allocate && free_pick[entry]) || (merge && live_match[entry] && op_waiting[buffer])),
        .test_enable (test_enable),
        .gated_clk   (waiter_clock)
      );

      always_ff @(posedge waiter_clock) begin
        waiter_flag <= op_waiting[buffer];
        waiter_slot <= op_slot;
      end

      assign waiting[entry][buffer] = waiter_flag;
      assign slot[entry][buffer]    = waiter_slot;
    end
  end

  assign empty = used == '0;

  // PROTOCOL CHECK
  // The L2 answers only requests, so every fill finds its entry, already sent. The lane's reset
  // is a register of the top that starts at any value, so the check waits until the reset has
  // been applied once.
`ifndef SYNTHESIS
  logic reset_applied = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_applied <= 1'b1;
  end

  fill_has_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_applied)
    release_entry |-> |(live_match & sent));
`endif

endmodule
