// Window output of the lane: three window buffers, each streamed as a header and fifteen rows.
module rfs_window_out
  import rfs_pkg::*;
#(
  parameter int L1_BANKS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [L1_BANKS-1:0][2:0]                       wr_enable,
  input  logic [L1_BANKS-1:0][2:0][3-$clog2(L1_BANKS):0] wr_slot,
  input  logic [L1_BANKS-1:0][319:0]                     wr_data,
  input  logic            start_valid,
  output logic            start_ready,
  input  logic [1:0]      start_buffer,
  input  desc_t           start_desc,
  input  logic            start_error,
  output logic [2:0]      buffer_free,
  output logic            win_valid,
  input  logic            win_ready,
  output logic [159:0]    win_data,
  output logic            idle
);

  // The row select holds, for each tile column k, buffer b, group g and entry e, bit
  // 72k + 24b + 6g + e: entries 0 to 3 are sub-rows of index k, 4 and 5 sub-rows of index 3.
  localparam int RowSelects   = 216;
  localparam int HeaderSelect = RowSelects;

  // WINDOW BUFFERS
  logic [3:0][103:0][9:0] group_samples [3];

  for (genvar b = 0; b < 3; b++) begin : g_buffer
    logic [L1_BANKS-1:0]                      write_enable;
    logic [L1_BANKS-1:0][3-$clog2(L1_BANKS):0] write_slot;

    for (genvar bank = 0; bank < L1_BANKS; bank++) begin : g_bank
      assign write_enable[bank] = wr_enable[bank][b];
      assign write_slot[bank]   = wr_slot[bank][b];
    end

    rfs_window_buffer #(
      .L1_BANKS (L1_BANKS)
    ) u_buffer (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (write_enable),
      .write_slot   (write_slot),
      .write_data   (wr_data),
      .samples      (group_samples[b])
    );
  end

  // WINDOW CONTEXT
  logic               accept;
  logic               context_clk;
  logic [159:0]       header_next;
  logic [21:0]        header_low;
  logic [95:0]        header_high;
  logic [127:0]       header;
  logic [1:0]         window_buffer;
  logic [1:0]         window_shift;
  logic signed [5:0]  window_ox;
  logic [4:0]         window_hx;
  logic signed [5:0]  window_oy;
  logic [4:0]         window_hy;

  assign header_next = window_header(start_desc, start_error);

  rfs_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    header_low    <= header_next[21:0];
    header_high   <= header_next[127:32];
    window_buffer <= start_buffer;
    window_shift  <= start_desc.tx0[1:0] + start_desc.ty0[1:0];
    window_ox     <= start_desc.ox;
    window_hx     <= start_desc.hx;
    window_oy     <= start_desc.oy;
    window_hy     <= start_desc.hy;
  end

  assign header = {header_high, 10'b0, header_low};

  // BEAT SEQUENCER
  // The beat waiting to issue is held with its row select already decoded, so the
  // buffer read starts from registers.
  logic               pipe_advance;
  logic               s0_valid;
  logic [3:0]         s0_beat;        // 0 header, r + 1 row r
  logic               s0_last;
  logic [RowSelects:0] s0_select;
  logic               issue;
  logic signed [6:0]  row_position;
  logic [4:0]         row_clamped;
  logic [2:0]         tile_row;
  logic [1:0]         sub_row;
  logic [1:0]         group_next;
  logic [RowSelects-1:0] row_select_next;

  logic               s0_valid_next;
  logic               s0_last_next;
  logic               skid_valid_next;
  logic               start_ready_q;

  assign issue       = s0_valid && pipe_advance;
  assign accept      = start_valid && start_ready_q;
  assign start_ready = start_ready_q;

  // The beat after beat q reads row q.
  assign row_position = $signed({3'b0, s0_beat}) + 7'(window_oy);

  always_comb begin
    if (row_position < 0) begin
      row_clamped = '0;
    end else if (row_position > $signed({2'b0, window_hy})) begin
      row_clamped = window_hy;
    end else begin
      row_clamped = row_position[4:0];
    end
    // Row u is sub-row u % 4 of tile row m = u / 4, whose tile column k sits in group
    // (s + m + k) mod 4.
    tile_row = row_clamped[4:2];
    sub_row  = row_clamped[1:0];
    for (int k = 0; k < 3; k++) begin
      group_next = window_shift + tile_row[1:0] + 2'(k);
      for (int b = 0; b < 3; b++) begin
        for (int g = 0; g < 4; g++) begin
          for (int e = 0; e < 6; e++) begin
            row_select_next[72*k + 24*b + 6*g + e] = window_buffer == 2'(b)
                                                  && group_next == 2'(g)
                                                  && ((e < 4) ? (tile_row != 3'd4 && sub_row == 2'(e))
                                                              : (tile_row == 3'd4 && sub_row == 2'(e - 4)));
          end
        end
      end
    end
  end

  always_comb begin
    s0_valid_next = s0_valid;
    s0_last_next  = s0_last;
    if (accept) begin
      s0_valid_next = 1'b1;
      s0_last_next  = start_desc.invalid;
    end else if (issue && s0_last) begin
      s0_valid_next = 1'b0;
    end else if (issue) begin
      s0_last_next = s0_beat == 4'd14;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid  <= 1'b0;
      s0_beat   <= '0;
      s0_last   <= 1'b0;
      s0_select <= '0;
    end else begin
      s0_valid <= s0_valid_next;
      s0_last  <= s0_last_next;
      if (accept) begin
        s0_beat   <= '0;
        s0_select <= (RowSelects+1)'(1) << HeaderSelect;
      end else if (issue && s0_last) begin
        s0_select <= '0;
      end else if (issue) begin
        s0_beat   <= s0_beat + 4'd1;
        s0_select <= {1'b0, row_select_next};
      end
    end
  end

  // Ready again when the sequencer will be empty or issuing its last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ready_q <= 1'b0;
    end else begin
      start_ready_q <= !s0_valid_next || (s0_last_next && !skid_valid_next);
    end
  end

  // The last row of a buffer is read in the issue cycle, so the buffer is free from the next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_free <= '0;
    end else if (issue && s0_last && s0_beat != 4'd0) begin
      buffer_free <= 3'b001 << window_buffer;
    end else begin
      buffer_free <= '0;
    end
  end

  // ROW SELECT
  // Buffer column v is column v % 8 of tile column k = v / 8. Index 2 holds columns 16 to 21.
  logic [219:0]      row_next;
  logic [14:0][4:0]  code_next;
  logic signed [6:0] column_position;

  always_comb begin
    row_next = '0;
    for (int v = 0; v < 22; v++) begin
      for (int b = 0; b < 3; b++) begin
        for (int g = 0; g < 4; g++) begin
          for (int e = 0; e < 6; e++) begin
            if (e < 4) begin
              row_next[10*v +: 10] = row_next[10*v +: 10]
                                   | ({10{s0_select[72*(v/8) + 24*b + 6*g + e]}}
                                      & group_samples[b][g][(v < 16) ? 32*(v/8) + 8*e + v%8 : 64 + 6*e + v%8]);
            end else begin
              row_next[10*v +: 10] = row_next[10*v +: 10]
                                   | ({10{s0_select[72*(v/8) + 24*b + 6*g + e]}}
                                      & group_samples[b][g][88 + 8*(e - 4) + v%8]);
            end
          end
        end
      end
    end
    row_next[127:0] = row_next[127:0] | ({128{s0_select[HeaderSelect]}} & header);
  end

  // The header passes the column select straight, sample k from row column k.
  always_comb begin
    for (int k = 0; k < 15; k++) begin
      column_position = 7'(k) + 7'(window_ox);
      if (s0_beat == 4'd0) begin
        code_next[k] = 5'(k);
      end else if (column_position < 0) begin
        code_next[k] = '0;
      end else if (column_position > $signed({2'b0, window_hx})) begin
        code_next[k] = window_hx;
      end else begin
        code_next[k] = column_position[4:0];
      end
    end
  end

  logic             s1_clk;
  logic             s1_valid;
  logic [219:0]     s1_row;
  logic [14:0][4:0] s1_code;

  rfs_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_row  <= row_next;
    s1_code <= code_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (pipe_advance) begin
      s1_valid <= s0_valid;
    end
  end

  // COLUMN SELECT
  logic [14:0][9:0] samples;

  always_comb begin
    for (int k = 0; k < 15; k++) begin
      samples[k] = '0;
      for (int v = 0; v < 22; v++) begin
        samples[k] = samples[k] | ({10{s1_code[k] == 5'(v)}} & s1_row[10*v +: 10]);
      end
    end
  end

  // OUTPUT REGISTER AND SKID
  // The skid register takes the beat that arrives while the output is stalled, so the
  // pipeline stalls on a registered flag and win_ready reaches only the two clock gates.
  logic         out_valid;
  logic         skid_valid;
  logic         out_load;
  logic         skid_load;
  logic         out_clk;
  logic         skid_clk;
  logic [149:0] out_data;
  logic [149:0] skid_data;

  assign pipe_advance    = !skid_valid;
  assign out_load        = !out_valid || win_ready;
  assign skid_load       = out_valid && !win_ready && !skid_valid;
  assign skid_valid_next = !out_load && (skid_valid || s1_valid);

  rfs_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  rfs_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : samples;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= samples;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid || s1_valid;
      end
      skid_valid <= skid_valid_next;
    end
  end

  assign win_valid = out_valid;
  assign win_data  = {10'b0, out_data};
  assign idle      = !s0_valid && !s1_valid && !out_valid && !skid_valid;

  logic unused_desc;
  assign unused_desc = ^{start_desc.stride, start_desc.tile0, start_desc.nty_m1, start_desc.ntx_m1,
                         start_desc.ty0[10:2], start_desc.tx0[9:2], start_desc.first, header_next[159:128],
                         header_next[31:22]};

endmodule
