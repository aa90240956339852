// Fetch lane: footprint, descriptor queue, L1 banks, miss table and window output.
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

  input  logic         fill_valid,
  input  logic [33:0]  fill_addr,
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
  localparam int SetBits  = 8 - BankBits;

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
  logic [3:0]      demand_pointer;
  logic            demand_valid;
  logic [1:0]      demand_buffer;
  logic [3:0]      demand_slot;
  logic [4:1]      demand_row;
  logic [1:0]      demand_column;
  logic [33:0]     demand_tile0;
  logic [11:0]     demand_stride;
  logic [13:0]     demand_stride3;
  logic            demand_take;
  logic            replay;
  logic [2:0]      wr_enable;
  logic [2:0][3:0] wr_slot;
  logic            write_error;
  logic            start_valid;
  logic            start_ready;
  logic [1:0]      start_buffer;
  desc_t           start_desc;
  logic            start_error;
  logic [2:0]      buffer_free;
  logic            buffers_idle;

  // W STAGE
  logic         w_valid;
  logic         w_fill;
  logic         w_demand;
  logic         w_error;
  logic         w_hit;
  logic [1:0]   w_buffer;
  logic [3:0]   w_slot;
  logic [33:0]  w_tile;
  logic [319:0] w_samples;

  rfs_window_track u_windows (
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

  // PREFETCH
  logic       prefetch_valid;
  logic [3:0] prefetch_slot;
  logic [4:1]  prefetch_row;
  logic [1:0]  prefetch_column;
  logic [33:0] prefetch_tile0;
  logic [11:0] prefetch_stride;
  logic [13:0] prefetch_stride3;
  logic       prefetch_take;

  rfs_prefetch u_prefetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .entries          (entries),
    .tail             (tail),
    .demand_pointer   (demand_pointer),
    .prefetch_valid   (prefetch_valid),
    .prefetch_slot    (prefetch_slot),
    .prefetch_row     (prefetch_row),
    .prefetch_column  (prefetch_column),
    .prefetch_tile0   (prefetch_tile0),
    .prefetch_stride  (prefetch_stride),
    .prefetch_stride3 (prefetch_stride3),
    .prefetch_take    (prefetch_take)
  );

  // FILL INPUT REGISTER
  // The last station of the L2 round trip; the fill enters Q in the next cycle.
  logic         incoming_valid;
  logic         incoming_error;
  logic [33:0]  incoming_tile;
  logic [319:0] incoming_samples;
  logic         incoming_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= fill_valid;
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
    incoming_samples <= line_samples(fill_data);
  end

  // LOOKUP ISSUE
  logic        lookup_valid;
  logic        lookup_demand;
  logic [1:0]  lookup_buffer;
  logic [3:0]  lookup_slot;
  logic [33:0] lookup_tile;
  logic        issue_busy;

  rfs_lookup_issue u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .stall            (incoming_valid),
    .demand_valid     (demand_valid),
    .demand_buffer    (demand_buffer),
    .demand_slot      (demand_slot),
    .demand_row       (demand_row),
    .demand_column    (demand_column),
    .demand_tile0     (demand_tile0),
    .demand_stride    (demand_stride),
    .demand_stride3   (demand_stride3),
    .demand_take      (demand_take),
    .prefetch_valid   (prefetch_valid),
    .prefetch_slot    (prefetch_slot),
    .prefetch_row     (prefetch_row),
    .prefetch_column  (prefetch_column),
    .prefetch_tile0   (prefetch_tile0),
    .prefetch_stride  (prefetch_stride),
    .prefetch_stride3 (prefetch_stride3),
    .prefetch_take    (prefetch_take),
    .lookup_valid     (lookup_valid),
    .lookup_demand    (lookup_demand),
    .lookup_buffer    (lookup_buffer),
    .lookup_slot      (lookup_slot),
    .lookup_tile      (lookup_tile),
    .busy             (issue_busy)
  );

  // ENTRY INTO Q
  // A fill has the whole pipeline to itself in the cycle it enters, so at most one operation
  // is in each of Q, R and W, and a fill's W never meets a hit's W on the write bus.
  logic [33:0]         enter_tile;
  logic [7:0]          enter_hash;
  logic [BankBits-1:0] enter_bank;
  logic                enter_bank_access;

  assign enter_tile        = incoming_valid ? incoming_tile : lookup_tile;
  assign enter_hash        = set_hash(enter_tile);
  assign enter_bank        = enter_hash[BankBits-1:0];
  assign enter_bank_access = (incoming_valid && !incoming_error) || lookup_valid;

  // Q STAGE
  logic         q_valid;
  logic         q_fill;
  logic         q_demand;
  logic         q_error;
  logic [1:0]   q_buffer;
  logic [3:0]   q_slot;
  logic [33:0]  q_tile;
  logic [1:0]   q_bank;
  logic [319:0] q_samples;
  logic         q_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else begin
      q_valid <= incoming_valid || lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    q_fill   <= incoming_valid;
    q_demand <= !incoming_valid && lookup_demand;
    q_error  <= incoming_error;
    q_buffer <= lookup_buffer;
    q_slot   <= lookup_slot;
    q_tile   <= enter_tile;
    q_bank   <= 2'(enter_bank);
  end

  rfs_clock_gate u_q_gate (
    .clk         (clk),
    .enable      (incoming_valid),
    .test_enable (scan_en),
    .gated_clk   (q_clock)
  );

  always_ff @(posedge q_clock) begin
    q_samples <= incoming_samples;
  end

  // L1 BANKS
  // Every bank reads its tag from the shared Q and R tile registers.
  logic [33:0]                r_tile;
  logic [L1_BANKS-1:0]        bank_hit;
  logic [L1_BANKS-1:0][319:0] bank_samples;

  for (genvar bank = 0; bank < L1_BANKS; bank++) begin : g_bank
    rfs_l1_bank #(
      .SET_BITS (SetBits)
    ) u_bank (
      .clk             (clk),
      .rst_n           (rst_n),
      .invalidate      (invalidate),
      .issue_valid     (enter_bank_access && enter_bank == BankBits'(bank)),
      .issue_write     (incoming_valid),
      .issue_data_read (!incoming_valid && lookup_demand),
      .issue_set       (enter_hash[7:BankBits]),
      .q_tag           (q_tile[33:8]),
      .q_samples       (q_samples),
      .r_tag           (r_tile[33:8]),
      .hit             (bank_hit[bank]),
      .read_samples    (bank_samples[bank])
    );
  end

  // R STAGE
  logic         r_valid;
  logic         r_fill;
  logic         r_demand;
  logic         r_error;
  logic [1:0]   r_buffer;
  logic [3:0]   r_slot;
  logic [1:0]   r_bank;
  logic [319:0] r_samples;
  logic         r_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= q_valid;
    end
  end

  always_ff @(posedge clk) begin
    r_fill   <= q_fill;
    r_demand <= q_demand;
    r_error  <= q_error;
    r_buffer <= q_buffer;
    r_slot   <= q_slot;
    r_tile   <= q_tile;
    r_bank   <= q_bank;
  end

  rfs_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (q_valid && q_fill),
    .test_enable (scan_en),
    .gated_clk   (r_clock)
  );

  always_ff @(posedge r_clock) begin
    r_samples <= q_samples;
  end

  // Only the bank holding the lookup can hit.
  logic         r_hit;
  logic [319:0] r_line;

  always_comb begin
    r_line = '0;
    for (int bank = 0; bank < L1_BANKS; bank++) begin
      r_line = r_line | (bank_samples[bank] & {320{r_bank == 2'(bank)}});
    end
  end

  assign r_hit = |bank_hit;

  // W STAGE REGISTERS
  // An error fill writes zeros into its windows.
  logic w_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_fill   <= r_fill;
    w_demand <= r_demand;
    w_error  <= r_error;
    w_hit    <= r_hit;
    w_buffer <= r_buffer;
    w_slot   <= r_slot;
    w_tile   <= r_tile;
  end

  rfs_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (r_valid && (r_fill || r_demand)),
    .test_enable (scan_en),
    .gated_clk   (w_clock)
  );

  always_ff @(posedge w_clock) begin
    w_samples <= (r_samples & {320{r_fill && !r_error}}) | (r_line & {320{!r_fill}});
  end

  // MISS TABLE
  logic [2:0]      fill_enable;
  logic [2:0][3:0] fill_slot;
  logic            table_empty;

  rfs_miss_table u_miss_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .compare_valid (r_valid),
    .compare_tile  (r_tile),
    .op_valid      (w_valid),
    .op_fill       (w_fill),
    .op_demand     (w_demand),
    .op_hit        (w_hit),
    .op_buffer     (w_buffer),
    .op_slot       (w_slot),
    .op_tile       (w_tile),
    .replay        (replay),
    .fill_enable   (fill_enable),
    .fill_slot     (fill_slot),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_addr     (miss_addr),
    .empty         (table_empty)
  );

  // WRITE BUS
  logic hit_write;

  assign hit_write   = w_valid && w_demand && w_hit;
  assign write_error = w_valid && w_fill && w_error;

  for (genvar buffer = 0; buffer < 3; buffer++) begin : g_write
    assign wr_enable[buffer] = (hit_write && w_buffer == 2'(buffer)) || fill_enable[buffer];
    assign wr_slot[buffer]   = hit_write ? w_slot : fill_slot[buffer];
  end

  // WINDOW OUTPUT
  logic output_idle;

  rfs_window_out u_window_out (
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
                 && table_empty
                 && !miss_valid
                 && !issue_busy
                 && !incoming_valid
                 && !q_valid
                 && !r_valid
                 && !w_valid;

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
