// Fetch lane: footprint, descriptor queue, L1 banks with their miss tables, and window output.
module rfs_lane
  import rfs_pkg::*;
#(
  parameter int L1_BANKS = 4  // 4 or 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [319:0] job_data,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic [33:0]  miss_addr,
  output logic [3:0]   miss_row,
  output logic [1:0]   miss_column,

  input  logic         fill_valid,
  input  logic [33:0]  fill_addr,
  input  logic [3:0]   fill_row,
  input  logic [1:0]   fill_column,
  input  logic [511:0] fill_data,
  input  logic         fill_error,

  input  logic         invalidate,
  output logic         idle,

  output logic         win_valid,
  input  logic         win_ready,
  output logic [159:0] win_data,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int BankBits = (L1_BANKS == 4) ? 2 : 1;
  localparam int SlotBits = 4 - BankBits;  // slot within a bank's groups
  localparam int Entries  = 32 / L1_BANKS;

  // FOOTPRINT
  logic  desc_valid;
  logic  desc_ready;
  desc_t desc;
  logic  footprint_idle;

  rfs_footprint u_footprint (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_data   (lane_job_t'(job_data)),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc       (desc),
    .idle       (footprint_idle)
  );

  // DESCRIPTOR QUEUE
  logic       pop;
  logic [3:0] head;
  logic [3:0] tail;
  desc_t      entries [8];

  rfs_desc_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (scan_en),
    .push_valid  (desc_valid),
    .push_ready  (desc_ready),
    .push_desc   (desc),
    .pop         (pop),
    .head        (head),
    .tail        (tail),
    .entries     (entries)
  );

  // WINDOW BOOKKEEPING
  logic [3:0]                             demand_pointer;
  logic [L1_BANKS-1:0]                    demand_valid;
  logic [L1_BANKS-1:0][1:0]               demand_buffer;
  logic [L1_BANKS-1:0][SlotBits-1:0]      demand_slot;
  logic [L1_BANKS-1:0][4:1]               demand_row;
  logic [L1_BANKS-1:0][1:0]               demand_column;
  logic [L1_BANKS-1:0][33:0]              demand_tile0;
  logic [L1_BANKS-1:0][11:0]              demand_stride;
  logic [L1_BANKS-1:0][13:0]              demand_stride3;
  logic [L1_BANKS-1:0][3:0]               demand_ty0;
  logic [L1_BANKS-1:0][1:0]               demand_tx0;
  logic [L1_BANKS-1:0]                    demand_take;
  logic [L1_BANKS-1:0]                    replay;
  logic [L1_BANKS-1:0][2:0]               wr_enable;
  logic [L1_BANKS-1:0][2:0][SlotBits-1:0] wr_slot;
  logic [L1_BANKS-1:0]                    write_error;
  logic                                   start_valid;
  logic                                   start_ready;
  logic [1:0]                             start_buffer;
  desc_t                                  start_desc;
  logic                                   start_error;
  logic [2:0]                             buffer_free;
  logic                                   buffers_idle;

  // W STAGE OF EACH BANK
  logic [L1_BANKS-1:0]                    w_valid;
  logic [L1_BANKS-1:0]                    w_fill;
  logic [L1_BANKS-1:0]                    w_demand;
  logic [L1_BANKS-1:0]                    w_error;
  logic [L1_BANKS-1:0]                    w_hit;
  logic [L1_BANKS-1:0][1:0]               w_buffer;
  logic [L1_BANKS-1:0][SlotBits-1:0]      w_slot;
  logic [L1_BANKS-1:0][33:0]              w_tile;
  logic [L1_BANKS-1:0][3:0]               w_row;
  logic [L1_BANKS-1:0][1:0]               w_column;
  logic [L1_BANKS-1:0][319:0]             w_samples;

  rfs_window_track #(
    .L1_BANKS (L1_BANKS)
  ) u_windows (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (scan_en),
    .entries        (entries),
    .head           (head),
    .tail           (tail),
    .demand_pointer (demand_pointer),
    .demand_valid   (demand_valid),
    .demand_buffer  (demand_buffer),
    .demand_slot    (demand_slot),
    .demand_row     (demand_row),
    .demand_column  (demand_column),
    .demand_tile0   (demand_tile0),
    .demand_stride  (demand_stride),
    .demand_stride3 (demand_stride3),
    .demand_ty0     (demand_ty0),
    .demand_tx0     (demand_tx0),
    .demand_take    (demand_take),
    .replay         (replay),
    .replay_buffer  (w_buffer),
    .replay_slot    (w_slot),
    .write_enable   (wr_enable),
    .write_slot     (wr_slot),
    .write_error    (write_error),
    .start_valid    (start_valid),
    .start_ready    (start_ready),
    .start_buffer   (start_buffer),
    .start_desc     (start_desc),
    .start_error    (start_error),
    .pop            (pop),
    .buffer_free    (buffer_free),
    .buffers_idle   (buffers_idle)
  );

  // FILL INPUT REGISTER
  // The last station of the L2 round trip. The fill's bank, (column + row) mod L1_BANKS, is
  // decoded on the way in, and the fill enters that bank's Q in the next cycle.
  logic [1:0]          fill_group;
  logic [L1_BANKS-1:0] incoming_valid;
  logic                incoming_error;
  logic [33:0]         incoming_tile;
  logic [3:0]          incoming_row;
  logic [1:0]          incoming_column;
  logic [319:0]        incoming_samples;
  logic                incoming_clock;

  assign fill_group = fill_column + fill_row[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= '0;
    end else begin
      for (int bank = 0; bank < L1_BANKS; bank++) begin
        incoming_valid[bank] <= fill_valid && 32'(fill_group) % L1_BANKS == bank;
      end
    end
  end

  rfs_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (incoming_clock)
  );

  always_ff @(posedge incoming_clock) begin
    incoming_error   <= fill_error;
    incoming_tile    <= fill_addr;
    incoming_row     <= fill_row;
    incoming_column  <= fill_column;
    incoming_samples <= line_samples(fill_data);
  end

  // FILL LINE IN Q AND R
  // One fill enters Q a cycle, so its line is carried once for all banks.
  logic         q_fill;
  logic         q_clock;
  logic         r_clock;
  logic [319:0] q_samples;
  logic [319:0] r_samples;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_fill <= 1'b0;
    end else begin
      q_fill <= |incoming_valid;
    end
  end

  rfs_clock_gate u_q_gate (
    .clk         (clk),
    .enable      (|incoming_valid),
    .test_enable (scan_en),
    .gated_clk   (q_clock)
  );

  always_ff @(posedge q_clock) begin
    q_samples <= incoming_samples;
  end

  rfs_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (q_fill),
    .test_enable (scan_en),
    .gated_clk   (r_clock)
  );

  always_ff @(posedge r_clock) begin
    r_samples <= q_samples;
  end

  // PREFETCH
  logic [L1_BANKS-1:0] bank_free;
  logic [L1_BANKS-1:0] prefetch_valid;
  logic [4:1]          prefetch_row;
  logic [1:0]          prefetch_column;
  logic [33:0]         prefetch_tile0;
  logic [11:0]         prefetch_stride;
  logic [13:0]         prefetch_stride3;
  logic [3:0]          prefetch_ty0;
  logic [1:0]          prefetch_tx0;

  assign bank_free = ~demand_valid & ~incoming_valid;

  rfs_prefetch #(
    .L1_BANKS (L1_BANKS)
  ) u_prefetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .entries          (entries),
    .tail             (tail),
    .demand_pointer   (demand_pointer),
    .bank_free        (bank_free),
    .prefetch_valid   (prefetch_valid),
    .prefetch_row     (prefetch_row),
    .prefetch_column  (prefetch_column),
    .prefetch_tile0   (prefetch_tile0),
    .prefetch_stride  (prefetch_stride),
    .prefetch_stride3 (prefetch_stride3),
    .prefetch_ty0     (prefetch_ty0),
    .prefetch_tx0     (prefetch_tx0)
  );

  // BANKS
  // Each bank has its own lookup issue, Q, R and W stages, miss table and write bus.
  logic [L1_BANKS-1:0]       issue_busy;
  logic [L1_BANKS-1:0]       bank_busy;
  logic [L1_BANKS-1:0]       table_empty;
  logic [L1_BANKS-1:0]       request_valid;
  logic [L1_BANKS-1:0]       request_take;
  logic [L1_BANKS-1:0][33:0] request_tile;
  logic [L1_BANKS-1:0][3:0]  request_row;
  logic [L1_BANKS-1:0][1:0]  request_column;

  for (genvar bank = 0; bank < L1_BANKS; bank++) begin : g_bank
    logic                lookup_valid;
    logic                lookup_demand;
    logic [1:0]          lookup_buffer;
    logic [SlotBits-1:0] lookup_slot;
    logic [33:0]         lookup_tile;
    logic [3:0]          lookup_row;
    logic [1:0]          lookup_column;
    logic                r_valid;
    logic [33:0]         r_tile;

    rfs_lookup_issue #(
      .SLOT_BITS (SlotBits)
    ) u_issue (
      .clk              (clk),
      .rst_n            (rst_n),
      .test_enable      (scan_en),
      .stall            (incoming_valid[bank]),
      .demand_valid     (demand_valid[bank]),
      .demand_buffer    (demand_buffer[bank]),
      .demand_slot      (demand_slot[bank]),
      .demand_row       (demand_row[bank]),
      .demand_column    (demand_column[bank]),
      .demand_tile0     (demand_tile0[bank]),
      .demand_stride    (demand_stride[bank]),
      .demand_stride3   (demand_stride3[bank]),
      .demand_ty0       (demand_ty0[bank]),
      .demand_tx0       (demand_tx0[bank]),
      .demand_take      (demand_take[bank]),
      .prefetch_valid   (prefetch_valid[bank]),
      .prefetch_row     (prefetch_row),
      .prefetch_column  (prefetch_column),
      .prefetch_tile0   (prefetch_tile0),
      .prefetch_stride  (prefetch_stride),
      .prefetch_stride3 (prefetch_stride3),
      .prefetch_ty0     (prefetch_ty0),
      .prefetch_tx0     (prefetch_tx0),
      .lookup_valid     (lookup_valid),
      .lookup_demand    (lookup_demand),
      .lookup_buffer    (lookup_buffer),
      .lookup_slot      (lookup_slot),
      .lookup_tile      (lookup_tile),
      .lookup_row       (lookup_row),
      .lookup_column    (lookup_column),
      .busy             (issue_busy[bank])
    );

    rfs_l1_bank #(
      .BANK_BITS (BankBits),
      .SLOT_BITS (SlotBits)
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_enable   (scan_en),
      .invalidate    (invalidate),
      .fill_enter    (incoming_valid[bank]),
      .fill_error    (incoming_error),
      .fill_tile     (incoming_tile),
      .fill_row      (incoming_row),
      .fill_column   (incoming_column),
      .q_samples     (q_samples),
      .r_samples     (r_samples),
      .lookup_valid  (lookup_valid),
      .lookup_demand (lookup_demand),
      .lookup_buffer (lookup_buffer),
      .lookup_slot   (lookup_slot),
      .lookup_tile   (lookup_tile),
      .lookup_row    (lookup_row),
      .lookup_column (lookup_column),
      .r_valid       (r_valid),
      .r_tile        (r_tile),
      .w_valid       (w_valid[bank]),
      .w_fill        (w_fill[bank]),
      .w_demand      (w_demand[bank]),
      .w_error       (w_error[bank]),
      .w_hit         (w_hit[bank]),
      .w_buffer      (w_buffer[bank]),
      .w_slot        (w_slot[bank]),
      .w_tile        (w_tile[bank]),
      .w_row         (w_row[bank]),
      .w_column      (w_column[bank]),
      .w_samples     (w_samples[bank]),
      .busy          (bank_busy[bank])
    );

    // MISS TABLE
    logic [2:0]                fill_enable;
    logic [2:0][SlotBits-1:0]  fill_slot;

    rfs_miss_table #(
      .ENTRIES        (Entries),
      .PREFETCH_LIMIT (Entries - 8 / L1_BANKS),
      .SLOT_BITS      (SlotBits)
    ) u_miss_table (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_enable    (scan_en),
      .compare_valid  (r_valid),
      .compare_tile   (r_tile),
      .op_valid       (w_valid[bank]),
      .op_fill        (w_fill[bank]),
      .op_demand      (w_demand[bank]),
      .op_hit         (w_hit[bank]),
      .op_buffer      (w_buffer[bank]),
      .op_slot        (w_slot[bank]),
      .op_tile        (w_tile[bank]),
      .op_row         (w_row[bank]),
      .op_column      (w_column[bank]),
      .replay         (replay[bank]),
      .fill_enable    (fill_enable),
      .fill_slot      (fill_slot),
      .request_valid  (request_valid[bank]),
      .request_take   (request_take[bank]),
      .request_tile   (request_tile[bank]),
      .request_row    (request_row[bank]),
      .request_column (request_column[bank]),
      .empty          (table_empty[bank])
    );

    // WRITE BUS
    logic hit_write;

    assign hit_write         = w_valid[bank] && w_demand[bank] && w_hit[bank];
    assign write_error[bank] = w_valid[bank] && w_fill[bank] && w_error[bank];

    for (genvar buffer = 0; buffer < 3; buffer++) begin : g_write
      assign wr_enable[bank][buffer] = (hit_write && w_buffer[bank] == 2'(buffer)) || fill_enable[buffer];
      assign wr_slot[bank][buffer]   = hit_write ? w_slot[bank] : fill_slot[buffer];
    end
  end

  // REQUEST ARBITER
  // Round robin over the banks' chosen entries, from the bank after the last one granted. A
  // grant moves only while the skid register is empty.
  logic [BankBits-1:0] last_bank;
  logic [L1_BANKS-1:0] grant;
  logic [BankBits-1:0] grant_bank;
  logic                moves;
  logic                skid_valid;
  logic                output_free;
  logic [39:0]         moved_request;
  logic [39:0]         skid_request;

  always_comb begin
    logic                seen;
    logic [BankBits-1:0] bank;
    grant      = '0;
    grant_bank = '0;
    seen       = 1'b0;
    for (int offset = 1; offset <= L1_BANKS; offset++) begin
      bank = last_bank + BankBits'(offset);
      if (request_valid[bank] && !seen) begin
        grant[bank] = 1'b1;
        grant_bank  = bank;
      end
      seen = seen || request_valid[bank];
    end
  end

  assign moves        = |grant && !skid_valid;
  assign request_take = grant & {L1_BANKS{!skid_valid}};

  always_comb begin
    moved_request = '0;
    for (int bank = 0; bank < L1_BANKS; bank++) begin
      moved_request = moved_request
                    | ({request_tile[bank], request_row[bank], request_column[bank]} & {40{grant[bank]}});
    end
  end

  assign output_free = !miss_valid || miss_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_bank  <= '0;
      miss_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (moves) begin
        last_bank <= grant_bank;
      end
      if (output_free) begin
        miss_valid <= skid_valid || moves;
      end
      if (output_free) begin
        skid_valid <= 1'b0;
      end else if (moves) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // miss_ready reaches the request register through its clock gate alone.
  logic request_clock;
  logic skid_clock;

  rfs_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (output_free),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  rfs_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge request_clock) begin
    {miss_addr, miss_row, miss_column} <= skid_valid ? skid_request : moved_request;
  end

  always_ff @(posedge skid_clock) begin
    skid_request <= moved_request;
  end

  // WINDOW OUTPUT
  logic output_idle;

  rfs_window_out #(
    .L1_BANKS (L1_BANKS)
  ) u_window_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .wr_enable    (wr_enable),
    .wr_slot      (wr_slot),
    .wr_data      (w_samples),
    .start_valid  (start_valid),
    .start_ready  (start_ready),
    .start_buffer (start_buffer),
    .start_desc   (start_desc),
    .start_error  (start_error),
    .buffer_free  (buffer_free),
    .win_valid    (win_valid),
    .win_ready    (win_ready),
    .win_data     (win_data),
    .idle         (output_idle)
  );

  // IDLE
  // Registered for the port budget. With nothing held, only a job can make the lane busy
  // (an empty miss table draws no fill), so the register is exact or one cycle late in
  // reporting idle, and never reports it early.
  logic idle_now;

  assign idle_now = footprint_idle
                 && output_idle
                 && !win_valid
                 && head == tail
                 && buffers_idle
                 && &table_empty
                 && !miss_valid
                 && !(|issue_busy)
                 && !(|incoming_valid)
                 && !(|bank_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= idle_now && !job_valid;
    end
  end

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
