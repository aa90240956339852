// Window buffer bookkeeping: allocation, tiles still to issue, completion, error flag and start in order.
module rfs_window_track
  import rfs_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  // DESCRIPTOR QUEUE
  input  desc_t           entries [8],
  input  logic [3:0]      head,
  input  logic [3:0]      tail,
  output logic [3:0]      demand_pointer,

  // NEXT DEMAND LOOKUP
  output logic            demand_valid,
  output logic [1:0]      demand_buffer,
  output logic [3:0]      demand_slot,
  output logic [4:1]      demand_row,        // one-hot tile row, none for row 0
  output logic [1:0]      demand_column,
  output logic [33:0]     demand_tile0,
  output logic [11:0]     demand_stride,
  output logic [13:0]     demand_stride3,
  input  logic            demand_take,

  // W STAGE
  input  logic            replay,
  input  logic [1:0]      replay_buffer,
  input  logic [3:0]      replay_slot,
  input  logic [2:0]      write_enable,
  input  logic [2:0][3:0] write_slot,
  input  logic            write_error,

  // WINDOW START
  output logic            start_valid,
  input  logic            start_ready,
  output logic [1:0]      start_buffer,
  output desc_t           start_desc,
  output logic            start_error,
  output logic            pop,
  input  logic [2:0]      buffer_free,

  output logic            buffers_idle
);

  logic [2:0]       busy;
  logic [2:0][14:0] to_issue;
  logic [2:0][14:0] needed;
  logic [2:0][14:0] written;
  logic [2:0]       error;
  logic [2:0][33:0] buffer_tile0;
  logic [2:0][11:0] buffer_stride;
  logic [2:0][13:0] buffer_stride3;
  logic [2:0][2:0]  older;         // older[a][b]: buffer a was allocated before buffer b
  logic [7:0][1:0]  entry_buffer;

  // DEMAND START
  // A descriptor takes the lowest free buffer; an invalid one passes without a buffer.
  logic             next_invalid;
  logic [7:0][14:0] entry_slots;
  logic [14:0]      next_slots;
  logic [2:0]       free_pick;
  logic [1:0]       free_buffer;
  logic             demand_start;
  logic             allocate;

  // Every entry's slots are decoded ahead of the select by the demand pointer.
  for (genvar index = 0; index < 8; index++) begin : g_entry_slots
    assign entry_slots[index] = rectangle_slots(entries[index].ntx_m1, entries[index].nty_m1);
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

  // OLDEST WINDOW WITH TILES TO ISSUE
  logic [2:0]  candidate;
  logic [2:0]  oldest;
  logic [14:0] oldest_slots;
  logic [14:0] pick;

  always_comb begin
    for (int buffer = 0; buffer < 3; buffer++) begin
      candidate[buffer] = busy[buffer] && |to_issue[buffer];
    end
    for (int buffer = 0; buffer < 3; buffer++) begin
      oldest[buffer] = candidate[buffer];
      for (int other = 0; other < 3; other++) begin
        if (other != buffer) begin
          oldest[buffer] = oldest[buffer] && (!candidate[other] || older[buffer][other]);
        end
      end
    end
  end

  always_comb begin
    logic seen;
    oldest_slots = '0;
    for (int buffer = 0; buffer < 3; buffer++) begin
      oldest_slots = oldest_slots | (to_issue[buffer] & {15{oldest[buffer]}});
    end
    seen = 1'b0;
    for (int slot = 0; slot < 15; slot++) begin
      pick[slot] = oldest_slots[slot] && !seen;
      seen = seen || oldest_slots[slot];
    end
  end

  always_comb begin
    demand_slot   = '0;
    demand_row    = '0;
    demand_column = '0;
    for (int slot = 0; slot < 15; slot++) begin
      demand_slot          = demand_slot | (4'(slot) & {4{pick[slot]}});
      if (slot >= 3) begin
        demand_row[slot / 3] = demand_row[slot / 3] | pick[slot];
      end
      demand_column        = demand_column | (2'(slot % 3) & {2{pick[slot]}});
    end
  end

  assign demand_valid  = |candidate;
  assign demand_buffer = oldest[1] ? 2'd1 : (oldest[2] ? 2'd2 : 2'd0);

  // The window's tile0 and strides are copied at allocation, so the choice of the oldest
  // window selects them directly.
  always_comb begin
    demand_tile0   = '0;
    demand_stride  = '0;
    demand_stride3 = '0;
    for (int buffer = 0; buffer < 3; buffer++) begin
      demand_tile0   = demand_tile0 | (buffer_tile0[buffer] & {34{oldest[buffer]}});
      demand_stride  = demand_stride | (buffer_stride[buffer] & {12{oldest[buffer]}});
      demand_stride3 = demand_stride3 | (buffer_stride3[buffer] & {14{oldest[buffer]}});
    end
  end

  // REPLAY REGISTER
  // The miss table decides a replay late in W, so the tile returns to its mask a cycle later.
  logic       replay_held;
  logic [1:0] replay_held_buffer;
  logic [3:0] replay_held_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_held <= 1'b0;
    end else begin
      replay_held <= replay;
    end
  end

  always_ff @(posedge clk) begin
    replay_held_buffer <= replay_buffer;
    replay_held_slot   <= replay_slot;
  end

  // BUFFER STATE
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
          for (int slot = 0; slot < 15; slot++) begin
            if (demand_take && oldest[buffer] && pick[slot]) begin
              to_issue[buffer][slot] <= 1'b0;
            end
            if (replay_held && replay_held_buffer == 2'(buffer) && replay_held_slot == 4'(slot)) begin
              to_issue[buffer][slot] <= 1'b1;
            end
            if (write_enable[buffer] && write_slot[buffer] == 4'(slot)) begin
              written[buffer][slot] <= 1'b1;
            end
          end
          if (write_enable[buffer] && write_error) begin
            error[buffer] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_window
    logic        window_clock;

    rfs_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate && free_buffer == 2'(buffer)),
      .test_enable (test_enable),
      .gated_clk   (window_clock)
    );

    logic [33:0] window_tile0;
    logic [11:0] window_stride;

    always_ff @(posedge window_clock) begin
      window_tile0  <= entries[demand_pointer[2:0]].tile0;
      window_stride <= entries[demand_pointer[2:0]].stride;
    end

    assign buffer_tile0[buffer]   = window_tile0;
    assign buffer_stride[buffer]  = window_stride;
    assign buffer_stride3[buffer] = 14'(window_stride) + {1'b0, window_stride, 1'b0};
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
