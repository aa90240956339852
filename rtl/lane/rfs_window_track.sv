// Window buffer bookkeeping: allocation, tiles still to issue per bank, completion, error flag and start in order.
module rfs_window_track
  import rfs_pkg::*;
#(
  parameter int L1_BANKS = 4
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          test_enable,

  // DESCRIPTOR QUEUE
  input  desc_t                                         entries [8],
  input  logic [3:0]                                    head,
  input  logic [3:0]                                    tail,
  output logic [3:0]                                    demand_pointer,

  // NEXT DEMAND LOOKUP OF EACH BANK
  output logic [L1_BANKS-1:0]                           demand_valid,
  output logic [L1_BANKS-1:0][1:0]                      demand_buffer,
  output logic [L1_BANKS-1:0][3-$clog2(L1_BANKS):0]     demand_slot,
  output logic [L1_BANKS-1:0][4:1]                      demand_row,     // one-hot tile row, none for row 0
  output logic [L1_BANKS-1:0][1:0]                      demand_column,
  output logic [L1_BANKS-1:0][33:0]                     demand_tile0,
  output logic [L1_BANKS-1:0][11:0]                     demand_stride,
  output logic [L1_BANKS-1:0][13:0]                     demand_stride3,
  output logic [L1_BANKS-1:0][3:0]                      demand_ty0,
  output logic [L1_BANKS-1:0][1:0]                      demand_tx0,
  input  logic [L1_BANKS-1:0]                           demand_take,

  // W STAGE OF EACH BANK
  input  logic [L1_BANKS-1:0]                           replay,
  input  logic [L1_BANKS-1:0][1:0]                      replay_buffer,
  input  logic [L1_BANKS-1:0][3-$clog2(L1_BANKS):0]     replay_slot,
  input  logic [L1_BANKS-1:0][2:0]                      write_enable,
  input  logic [L1_BANKS-1:0][2:0][3-$clog2(L1_BANKS):0] write_slot,
  input  logic [L1_BANKS-1:0]                           write_error,

  // WINDOW START
  output logic                                          start_valid,
  input  logic                                          start_ready,
  output logic [1:0]                                    start_buffer,
  output desc_t                                         start_desc,
  output logic                                          start_error,
  output logic                                          pop,
  input  logic [2:0]                                    buffer_free,

  output logic                                          buffers_idle
);

  // Slot 4g + i of a buffer holds index i of storage group g. A bank serves the groups g with
  // g mod L1_BANKS equal to its number, and numbers their slots {g[1:BankBits], i}, which
  // keeps the order group, then index.
  localparam int BankBits  = $clog2(L1_BANKS);
  localparam int SlotBits  = 4 - BankBits;
  localparam int BankSlots = 16 / L1_BANKS;

  function automatic logic [3:0] full_slot(int bank, int bank_slot);
    return 4'((((bank_slot >> 2) << BankBits) | bank) * 4 + (bank_slot % 4));
  endfunction

  // Tile (m, k) of a window with s = (tx0 + ty0) mod 4 is stored in group (s + m + k) mod 4,
  // at index k, or at index 3 for tile row 4.
  function automatic logic [15:0] window_slots(logic [1:0] shift, logic [1:0] columns_m1, logic [2:0] rows_m1);
    logic [15:0] slots;
    slots = '0;
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 3; column++) begin
        if (3'(row) <= rows_m1 && 2'(column) <= columns_m1) begin
          slots[4*((32'(shift) + row + column) % 4) + ((row == 4) ? 3 : column)] = 1'b1;
        end
      end
    end
    return slots;
  endfunction

  logic [2:0]       busy;
  logic [2:0][15:0] to_issue;
  logic [2:0][15:0] needed;
  logic [2:0][15:0] written;
  logic [2:0]       error;
  logic [2:0][33:0] buffer_tile0;
  logic [2:0][11:0] buffer_stride;
  logic [2:0][13:0] buffer_stride3;
  logic [2:0][3:0]  buffer_ty0;
  logic [2:0][1:0]  buffer_tx0;
  logic [2:0][2:0]  older;         // older[a][b]: buffer a was allocated before buffer b
  logic [7:0][1:0]  entry_buffer;

  // DEMAND START
  // A descriptor takes the lowest free buffer; an invalid one passes without a buffer.
  logic             next_invalid;
  logic [7:0][15:0] entry_slots;
  logic [15:0]      next_slots;
  logic [2:0]       free_pick;
  logic [1:0]       free_buffer;
  logic             demand_start;
  logic             allocate;

  // Every entry's slots are decoded ahead of the select by the demand pointer.
  for (genvar index = 0; index < 8; index++) begin : g_entry_slots
    assign entry_slots[index] = window_slots(entries[index].tx0[1:0] + entries[index].ty0[1:0],
                                             entries[index].ntx_m1, entries[index].nty_m1);
  end

  assign next_invalid = entries[demand_pointer[2:0]].invalid;
  assign next_slots   = entry_slots[demand_pointer[2:0]];

  always_comb begin
    free_pick[0] = !busy[0];
    free_pick[1] = !busy[1] && busy[0];
    free_pick[2] = !busy[2] && busy[1] && busy[0];
  end

  assign free_buffer  = free_pick[1] ? 2'd1 : (free_pick[2] ? 2'd2 : 2'd0);
  assign demand_start = demand_pointer != tail && (next_invalid || |free_pick);
  assign allocate     = demand_start && !next_invalid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand_pointer <= '0;
    end else if (demand_start) begin
      demand_pointer <= demand_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_buffer[demand_pointer[2:0]] <= free_buffer;
    end
  end

  // OLDEST WINDOW WITH TILES TO ISSUE IN EACH BANK
  logic [L1_BANKS-1:0][2:0]           oldest;
  logic [L1_BANKS-1:0][BankSlots-1:0] pick;

  for (genvar bank = 0; bank < L1_BANKS; bank++) begin : g_pick
    logic [2:0][BankSlots-1:0] bank_issue;
    logic [2:0]                candidate;
    logic [BankSlots-1:0]      oldest_slots;
    logic [1:0]                shift;

    always_comb begin
      for (int buffer = 0; buffer < 3; buffer++) begin
        for (int slot = 0; slot < BankSlots; slot++) begin
          bank_issue[buffer][slot] = to_issue[buffer][full_slot(bank, slot)];
        end
        candidate[buffer] = busy[buffer] && |bank_issue[buffer];
      end
      for (int buffer = 0; buffer < 3; buffer++) begin
        oldest[bank][buffer] = candidate[buffer];
        for (int other = 0; other < 3; other++) begin
          if (other != buffer) begin
            oldest[bank][buffer] = oldest[bank][buffer] && (!candidate[other] || older[buffer][other]);
          end
        end
      end
    end

    always_comb begin
      logic seen;
      oldest_slots = '0;
      shift        = '0;
      for (int buffer = 0; buffer < 3; buffer++) begin
        oldest_slots = oldest_slots | (bank_issue[buffer] & {BankSlots{oldest[bank][buffer]}});
        shift        = shift | ((buffer_tx0[buffer] + buffer_ty0[buffer][1:0]) & {2{oldest[bank][buffer]}});
      end
      seen = 1'b0;
      for (int slot = 0; slot < BankSlots; slot++) begin
        pick[bank][slot] = oldest_slots[slot] && !seen;
        seen = seen || oldest_slots[slot];
      end
    end

    // Tile row m and column k of the picked slot, from its group g, index i and the window's s.
    always_comb begin
      logic [3:0] slot;
      logic [1:0] offset;
      demand_slot[bank]   = '0;
      demand_row[bank]    = '0;
      demand_column[bank] = '0;
      for (int bank_slot = 0; bank_slot < BankSlots; bank_slot++) begin
        slot   = full_slot(bank, bank_slot);
        offset = slot[3:2] - shift;
        demand_slot[bank] = demand_slot[bank] | (SlotBits'(bank_slot) & {SlotBits{pick[bank][bank_slot]}});
        if (slot[1:0] == 2'd3) begin
          demand_row[bank][4] = demand_row[bank][4] | pick[bank][bank_slot];
          demand_column[bank] = demand_column[bank] | (offset & {2{pick[bank][bank_slot]}});
        end else begin
          for (int row = 1; row < 4; row++) begin
            if (offset - slot[1:0] == 2'(row)) begin
              demand_row[bank][row] = demand_row[bank][row] | pick[bank][bank_slot];
            end
          end
          demand_column[bank] = demand_column[bank] | (slot[1:0] & {2{pick[bank][bank_slot]}});
        end
      end
    end

    // The window's tile0 and strides are copied at allocation, so the choice of the oldest
    // window selects them directly.
    always_comb begin
      demand_tile0[bank]   = '0;
      demand_stride[bank]  = '0;
      demand_stride3[bank] = '0;
      demand_ty0[bank]     = '0;
      demand_tx0[bank]     = '0;
      for (int buffer = 0; buffer < 3; buffer++) begin
        demand_tile0[bank]   = demand_tile0[bank] | (buffer_tile0[buffer] & {34{oldest[bank][buffer]}});
        demand_stride[bank]  = demand_stride[bank] | (buffer_stride[buffer] & {12{oldest[bank][buffer]}});
        demand_stride3[bank] = demand_stride3[bank] | (buffer_stride3[buffer] & {14{oldest[bank][buffer]}});
        demand_ty0[bank]     = demand_ty0[bank] | (buffer_ty0[buffer] & {4{oldest[bank][buffer]}});
        demand_tx0[bank]     = demand_tx0[bank] | (buffer_tx0[buffer] & {2{oldest[bank][buffer]}});
      end
    end

    assign demand_valid[bank]  = |candidate;
    assign demand_buffer[bank] = oldest[bank][1] ? 2'd1 : (oldest[bank][2] ? 2'd2 : 2'd0);
  end

  // REPLAY REGISTERS
  // The miss table decides a replay late in W, so the tile returns to its mask a cycle later.
  logic [L1_BANKS-1:0]               replay_held;
  logic [L1_BANKS-1:0][1:0]          replay_held_buffer;
  logic [L1_BANKS-1:0][SlotBits-1:0] replay_held_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_held <= '0;
    end else begin
      replay_held <= replay;
    end
  end

  always_ff @(posedge clk) begin
    replay_held_buffer <= replay_buffer;
    replay_held_slot   <= replay_slot;
  end

  // BUFFER STATE
  // Banks touch disjoint slots, so their picks, replays and writes never meet on one bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy     <= '0;
      to_issue <= '0;
      needed   <= '0;
      written  <= '0;
      error    <= '0;
      older    <= '0;
    end else begin
      for (int buffer = 0; buffer < 3; buffer++) begin
        if (allocate && free_buffer == 2'(buffer)) begin
          busy[buffer]     <= 1'b1;
          to_issue[buffer] <= next_slots;
          needed[buffer]   <= next_slots;
          written[buffer]  <= '0;
          error[buffer]    <= 1'b0;
          for (int other = 0; other < 3; other++) begin
            if (other != buffer) begin
              older[other][buffer] <= 1'b1;
              older[buffer][other] <= 1'b0;
            end
          end
        end else begin
          if (buffer_free[buffer]) begin
            busy[buffer] <= 1'b0;
          end
          for (int bank = 0; bank < L1_BANKS; bank++) begin
            for (int slot = 0; slot < BankSlots; slot++) begin
              if (demand_take[bank] && oldest[bank][buffer] && pick[bank][slot]) begin
                to_issue[buffer][full_slot(bank, slot)] <= 1'b0;
              end
              if (replay_held[bank] && replay_held_buffer[bank] == 2'(buffer)
                  && replay_held_slot[bank] == SlotBits'(slot)) begin
                to_issue[buffer][full_slot(bank, slot)] <= 1'b1;
              end
              if (write_enable[bank][buffer] && write_slot[bank][buffer] == SlotBits'(slot)) begin
                written[buffer][full_slot(bank, slot)] <= 1'b1;
              end
            end
            if (write_enable[bank][buffer] && write_error[bank]) begin
              error[buffer] <= 1'b1;
            end
          end
        end
      end
    end
  end

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_window
    logic window_clock;

    rfs_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && free_buffer == 2'(buffer)),
      .test_enable (test_enable),
      .gated_clk   (window_clock)
    );

    logic [33:0] window_tile0;
    logic [11:0] window_stride;
    logic [3:0]  window_ty0;
    logic [1:0]  window_tx0;

    always_ff @(posedge window_clock) begin
      window_tile0  <= entries[demand_pointer[2:0]].tile0;
      window_stride <= entries[demand_pointer[2:0]].stride;
      window_ty0    <= entries[demand_pointer[2:0]].ty0[3:0];
      window_tx0    <= entries[demand_pointer[2:0]].tx0[1:0];
    end

    assign buffer_tile0[buffer]   = window_tile0;
    assign buffer_stride[buffer]  = window_stride;
    assign buffer_stride3[buffer] = 14'(window_stride) + {1'b0, window_stride, 1'b0};
    assign buffer_ty0[buffer]     = window_ty0;
    assign buffer_tx0[buffer]     = window_tx0;
  end

  // WINDOW START
  // The head starts once demand has passed it and its buffer holds every tile.
  // Buffer index 3 never occurs; it reads as not complete and without error.
  desc_t      head_desc;
  logic [1:0] head_buffer;
  logic [3:0] complete;
  logic [3:0] head_errors;

  assign head_desc   = entries[head[2:0]];
  assign head_buffer = entry_buffer[head[2:0]];

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_complete
    assign complete[buffer] = busy[buffer] && written[buffer] == needed[buffer];
  end

  assign complete[3]  = 1'b0;
  assign head_errors  = {1'b0, error};

  assign start_valid  = head != demand_pointer && (head_desc.invalid || complete[head_buffer]);
  assign start_buffer = head_buffer;
  assign start_desc   = head_desc;
  assign start_error  = !head_desc.invalid && head_errors[head_buffer];
  assign pop          = start_valid && start_ready;
  assign buffers_idle = busy == '0;

endmodule
