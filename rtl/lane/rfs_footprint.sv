// Footprint of the lane: one window descriptor per 8x8 subblock of each job.
module rfs_footprint
  import rfs_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,
  input  logic      job_valid,
  output logic      job_ready,
  input  lane_job_t job_data,
  output logic      desc_valid,
  input  logic      desc_ready,
  output desc_t     desc,
  output logic      idle
);

  // The tracked positions are dstX and dstY less seven whole samples, so that their
  // integer part is the first window column and row with no adder after the walker.
  localparam logic signed [35:0] SevenSamples = 36'sd7 <<< 16;

  typedef struct packed {
    logic        [12:0] lasty;
    logic        [12:0] lastx;
    logic        [11:0] stride;
    logic        [33:0] base;
    logic signed [15:0] delta;
    logic signed [15:0] gamma;
    logic signed [15:0] beta;
    logic signed [15:0] alpha;
    logic signed [17:0] mat5;
    logic signed [17:0] mat4;
    logic signed [17:0] mat3;
    logic signed [17:0] mat2;
    logic        [2:0]  h8m1;
    logic        [2:0]  w8m1;
    logic               suby;
    logic               subx;
    logic               invalid;
    logic        [1:0]  plane;
    logic        [2:0]  ref_index;
    logic        [7:0]  tag;
  } slot_t;

  typedef struct packed {
    logic        [11:0] stride;
    logic        [33:0] base;
    logic        [15:0] sy4;
    logic        [15:0] sx4;
    logic signed [15:0] delta;
    logic signed [15:0] gamma;
    logic signed [15:0] beta;
    logic signed [15:0] alpha;
    logic        [2:0]  ref_index;
    logic        [1:0]  plane;
    logic               last;
    logic               invalid;
    logic               first;
    logic        [2:0]  row;
    logic        [2:0]  col;
    logic        [7:0]  tag;
  } carry_t;

  // JOB SLOTS
  slot_t              slot      [2];
  logic signed [35:0] slot_left [2];   // mat0 until the setup adds the products
  logic signed [35:0] slot_top  [2];   // mat1 likewise
  slot_t              new_slot;
  logic        [1:0]  slot_valid;
  logic        [1:0]  slot_ready;      // setup done
  logic        [1:0]  slot_valid_next;
  logic               tail;
  logic               head;
  logic               accept;
  logic               job_ready_q;

  logic               source_valid;
  logic               source_slot;
  logic        [13:0] center_x;
  logic        [13:0] center_y;
  logic        [14:0] source_x;
  logic        [14:0] source_y;
  logic               product_valid;
  logic               product_slot;
  logic signed [25:0] low_x2;          // matrix term times source bits [7:0]
  logic signed [25:0] low_y3;
  logic signed [25:0] low_x4;
  logic signed [25:0] low_y5;
  logic signed [24:0] high_x2;         // matrix term times source bits [14:8]
  logic signed [24:0] high_y3;
  logic signed [24:0] high_x4;
  logic signed [24:0] high_y5;
  logic signed [35:0] origin_left;
  logic signed [35:0] origin_top;

  logic               walk_valid;
  logic        [2:0]  row_index;
  logic        [2:0]  column_index;
  slot_t              walk_job;
  logic               row_end;
  logic               walk_last;
  logic               issue;
  logic               finish;
  logic               next_slot;
  logic               start;
  logic signed [21:0] column_step_x;
  logic signed [21:0] row_step_x;
  logic signed [21:0] column_step_y;
  logic signed [21:0] row_step_y;
  logic signed [35:0] left;
  logic signed [35:0] top;
  logic signed [19:0] window_x;
  logic signed [19:0] window_y;

  logic               advance;
  logic               r1_valid;
  logic               r2_valid;
  carry_t             r1;
  carry_t             r2;
  carry_t             walk_carry;
  logic        [22:0] row_offset;      // ty0 * stride
  logic        [10:0] early_ty0;
  logic        [9:0]  early_tx0;
  logic        [9:0]  tx0;
  logic        [1:0]  ntx_m1;
  logic signed [5:0]  ox;
  logic        [4:0]  hx;
  logic        [10:0] ty0;
  logic        [2:0]  nty_m1;
  logic signed [5:0]  oy;
  logic        [4:0]  hy;
  logic               desc_valid_q;
  desc_t              next_desc;

  assign accept    = job_valid && job_ready_q;
  assign job_ready = job_ready_q;

  always_comb begin
    new_slot           = '0;
    new_slot.lasty     = job_data.lasty;
    new_slot.lastx     = job_data.lastx;
    new_slot.stride    = job_data.stride;
    new_slot.base      = job_data.base;
    new_slot.delta     = job_data.delta;
    new_slot.gamma     = job_data.gamma;
    new_slot.beta      = job_data.beta;
    new_slot.alpha     = job_data.alpha;
    new_slot.mat5      = job_data.mat5;
    new_slot.mat4      = job_data.mat4;
    new_slot.mat3      = job_data.mat3;
    new_slot.mat2      = job_data.mat2;
    new_slot.h8m1      = job_data.h8m1;
    new_slot.w8m1      = job_data.w8m1;
    new_slot.suby      = job_data.suby;
    new_slot.subx      = job_data.subx;
    new_slot.invalid   = job_data.invalid;
    new_slot.plane     = job_data.plane;
    new_slot.ref_index = job_data.ref_index;
    new_slot.tag       = job_data.tag;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic               job_clk;
    logic               origin_clk;
    logic               load;
    logic               update;
    slot_t              job_q;
    logic signed [35:0] left_q;
    logic signed [35:0] top_q;

    assign load   = accept && tail == 1'(s);
    assign update = product_valid && product_slot == 1'(s);

    rfs_clock_gate u_job_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (job_clk)
    );

    rfs_clock_gate u_origin_gate (
      .clk         (clk),
      .enable      (load || update),
      .test_enable (scan_en),
      .gated_clk   (origin_clk)
    );

    always_ff @(posedge job_clk) begin
      job_q <= new_slot;
    end

    always_ff @(posedge origin_clk) begin
      if (load) begin
        left_q <= 36'(job_data.mat0);
        top_q  <= 36'(job_data.mat1);
      end else begin
        left_q <= origin_left;
        top_q  <= origin_top;
      end
    end

    assign slot[s]      = job_q;
    assign slot_left[s] = left_q;
    assign slot_top[s]  = top_q;
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      slot_valid_next[s] = (slot_valid[s] && !(finish && head == 1'(s))) || (accept && tail == 1'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid  <= '0;
      slot_ready  <= '0;
      tail        <= 1'b0;
      job_ready_q <= 1'b0;
    end else begin
      slot_valid  <= slot_valid_next;
      job_ready_q <= !(&slot_valid_next);
      if (accept) begin
        tail <= !tail;
      end
      for (int s = 0; s < 2; s++) begin
        if (product_valid && product_slot == 1'(s)) begin
          slot_ready[s] <= 1'b1;
        end else if (finish && head == 1'(s)) begin
          slot_ready[s] <= 1'b0;
        end
      end
    end
  end

  // SETUP
  // Projection of subblock (0, 0) in three cycles: source position, products, sums.
  assign center_x = 14'(job_data.x) + 14'd4;
  assign center_y = 14'(job_data.y) + 14'd4;

  always_ff @(posedge clk) begin
    source_x <= job_data.subx ? {center_x, 1'b0} : {1'b0, center_x};
    source_y <= job_data.suby ? {center_y, 1'b0} : {1'b0, center_y};
  end

  // Each 18 x 15 product is split in two halves to keep the multipliers within a cycle.
  always_ff @(posedge clk) begin
    low_x2  <= 26'(slot[source_slot].mat2) * 26'($signed({1'b0, source_x[7:0]}));
    low_y3  <= 26'(slot[source_slot].mat3) * 26'($signed({1'b0, source_y[7:0]}));
    low_x4  <= 26'(slot[source_slot].mat4) * 26'($signed({1'b0, source_x[7:0]}));
    low_y5  <= 26'(slot[source_slot].mat5) * 26'($signed({1'b0, source_y[7:0]}));
    high_x2 <= 25'(slot[source_slot].mat2) * 25'($signed({1'b0, source_x[14:8]}));
    high_y3 <= 25'(slot[source_slot].mat3) * 25'($signed({1'b0, source_y[14:8]}));
    high_x4 <= 25'(slot[source_slot].mat4) * 25'($signed({1'b0, source_x[14:8]}));
    high_y5 <= 25'(slot[source_slot].mat5) * 25'($signed({1'b0, source_y[14:8]}));
  end

  assign origin_left = slot_left[product_slot]
                     + 36'(low_x2) + (36'(high_x2) <<< 8)
                     + 36'(low_y3) + (36'(high_y3) <<< 8)
                     - (SevenSamples <<< slot[product_slot].subx);
  assign origin_top  = slot_top[product_slot]
                     + 36'(low_x4) + (36'(high_x4) <<< 8)
                     + 36'(low_y5) + (36'(high_y5) <<< 8)
                     - (SevenSamples <<< slot[product_slot].suby);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid  <= 1'b0;
      source_slot   <= 1'b0;
      product_valid <= 1'b0;
      product_slot  <= 1'b0;
    end else begin
      source_valid  <= accept;
      source_slot   <= tail;
      product_valid <= source_valid;
      product_slot  <= source_slot;
    end
  end

  // WALKER
  assign walk_job  = slot[head];
  assign row_end   = column_index == walk_job.w8m1;
  assign walk_last = walk_job.invalid || (row_end && row_index == walk_job.h8m1);
  assign issue     = walk_valid && advance;
  assign finish    = issue && walk_last;
  assign next_slot = walk_valid ? !head : head;
  assign start     = (!walk_valid || finish) && slot_ready[next_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid   <= 1'b0;
      head         <= 1'b0;
      row_index    <= '0;
      column_index <= '0;
    end else begin
      if (start) begin
        walk_valid <= 1'b1;
      end else if (finish) begin
        walk_valid <= 1'b0;
      end
      if (finish) begin
        head <= !head;
      end
      if (start) begin
        row_index    <= '0;
        column_index <= '0;
      end else if (issue && row_end) begin
        row_index    <= row_index + 3'd1;
        column_index <= '0;
      end else if (issue) begin
        column_index <= column_index + 3'd1;
      end
    end
  end

  // Subblock steps, matrix terms times 8 << sub
  assign column_step_x = walk_job.subx ? {walk_job.mat2, 4'b0} : {walk_job.mat2[17], walk_job.mat2, 3'b0};
  assign row_step_x    = walk_job.suby ? {walk_job.mat3, 4'b0} : {walk_job.mat3[17], walk_job.mat3, 3'b0};
  assign column_step_y = walk_job.subx ? {walk_job.mat4, 4'b0} : {walk_job.mat4[17], walk_job.mat4, 3'b0};
  assign row_step_y    = walk_job.suby ? {walk_job.mat5, 4'b0} : {walk_job.mat5[17], walk_job.mat5, 3'b0};

  // Both positions change only on a load or a step.
  logic walk_clk;

  rfs_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (start || (issue && !walk_last)),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  rfs_footprint_stepper u_stepper_x (
    .clk           (walk_clk),
    .load          (start),
    .load_position (slot_left[next_slot]),
    .step_row      (issue && row_end),
    .column_step   (column_step_x),
    .row_step      (row_step_x),
    .position      (left)
  );

  rfs_footprint_stepper u_stepper_y (
    .clk           (walk_clk),
    .load          (start),
    .load_position (slot_top[next_slot]),
    .step_row      (issue && row_end),
    .column_step   (column_step_y),
    .row_step      (row_step_y),
    .position      (top)
  );

  assign window_x = walk_job.subx ? {left[35], left[35:17]} : left[35:16];
  assign window_y = walk_job.suby ? {top[35], top[35:17]} : top[35:16];

  always_comb begin
    walk_carry           = '0;
    walk_carry.stride    = walk_job.stride;
    walk_carry.base      = walk_job.base;
    walk_carry.sy4       = walk_job.suby ? top[16:1] : top[15:0];
    walk_carry.sx4       = walk_job.subx ? left[16:1] : left[15:0];
    walk_carry.delta     = walk_job.delta;
    walk_carry.gamma     = walk_job.gamma;
    walk_carry.beta      = walk_job.beta;
    walk_carry.alpha     = walk_job.alpha;
    walk_carry.ref_index = walk_job.ref_index;
    walk_carry.plane     = walk_job.plane;
    walk_carry.last      = walk_last;
    walk_carry.invalid   = walk_job.invalid;
    walk_carry.first     = row_index == 3'd0 && column_index == 3'd0;
    walk_carry.row       = row_index;
    walk_carry.col       = column_index;
    walk_carry.tag       = walk_job.tag;
  end

  // DESCRIPTOR PIPELINE
  // Every stage holds while the output register is full and not taken.
  assign advance = !desc_valid_q || desc_ready;

  logic pipe_clk;

  rfs_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  rfs_footprint_axis #(
    .TILE_LOG2  (3),
    .COUNT_BITS (2),
    .HIGH_LIMIT (23)
  ) u_axis_x (
    .clk           (pipe_clk),
    .position      (window_x),
    .last_sample   (walk_job.lastx),
    .early_start   (early_tx0),
    .tile_start    (tx0),
    .tile_count_m1 (ntx_m1),
    .offset        (ox),
    .high          (hx)
  );

  rfs_footprint_axis #(
    .TILE_LOG2  (2),
    .COUNT_BITS (3),
    .HIGH_LIMIT (19)
  ) u_axis_y (
    .clk           (pipe_clk),
    .position      (window_y),
    .last_sample   (walk_job.lasty),
    .early_start   (early_ty0),
    .tile_start    (ty0),
    .tile_count_m1 (nty_m1),
    .offset        (oy),
    .high          (hy)
  );

  // Tile columns need no early start, which only feeds the row offset product.
  logic unused_early_tx0;
  assign unused_early_tx0 = ^early_tx0;

  always_ff @(posedge pipe_clk) begin
    r1         <= walk_carry;
    r2         <= r1;
    row_offset <= early_ty0 * r1.stride;
    desc       <= next_desc;
  end

  // An invalid job keeps only its tag, plane and reference.
  always_comb begin
    next_desc           = '0;
    next_desc.tag       = r2.tag;
    next_desc.ref_index = r2.ref_index;
    next_desc.plane     = r2.plane;
    next_desc.last      = r2.last;
    next_desc.invalid   = r2.invalid;
    next_desc.first     = r2.first;
    next_desc.row       = r2.row;
    next_desc.col       = r2.col;
    if (!r2.invalid) begin
      next_desc.hy     = hy;
      next_desc.oy     = oy;
      next_desc.hx     = hx;
      next_desc.ox     = ox;
      next_desc.stride = r2.stride;
      next_desc.tile0  = r2.base + 34'(row_offset) + 34'(tx0);
      next_desc.nty_m1 = nty_m1;
      next_desc.ntx_m1 = ntx_m1;
      next_desc.ty0    = ty0;
      next_desc.tx0    = tx0;
      next_desc.sy4    = r2.sy4;
      next_desc.sx4    = r2.sx4;
      next_desc.delta  = r2.delta;
      next_desc.gamma  = r2.gamma;
      next_desc.beta   = r2.beta;
      next_desc.alpha  = r2.alpha;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid     <= 1'b0;
      r2_valid     <= 1'b0;
      desc_valid_q <= 1'b0;
    end else if (advance) begin
      r1_valid     <= walk_valid;
      r2_valid     <= r1_valid;
      desc_valid_q <= r2_valid;
    end
  end

  assign desc_valid = desc_valid_q;
  assign idle       = !(|slot_valid) && !walk_valid && !r1_valid && !r2_valid && !desc_valid_q;

endmodule
