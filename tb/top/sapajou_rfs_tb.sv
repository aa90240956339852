`timescale 1ns / 1ps
module sapajou_rfs_tb;

  import rfs_pkg::lane_job_t;
  import rfs_ref_pkg::*;
  import rfs_top_tb_pkg::*;

  // CLOCKS AND RESETS
  int   seed = 1;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  rfs_clock_reset #(.SeedPhase(1'b1)) clocks (
    .clk     (clk),
    .pclk    (pclk),
    .rst_n   (rst_n),
    .presetn (presetn)
  );

  always @(negedge clk) cycle++;

  // DUT PORTS
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [255:0] job_data = '0;
  logic [3:0]   win_valid;
  logic [3:0]   win_ready;
  logic [159:0] win_data [4];
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [5:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [511:0] m_axi_rdata;
  logic [5:0]   m_axi_rid;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  sapajou_rfs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_data      (job_data),
    .win0_valid    (win_valid[0]),
    .win0_ready    (win_ready[0]),
    .win0_data     (win_data[0]),
    .win1_valid    (win_valid[1]),
    .win1_ready    (win_ready[1]),
    .win1_data     (win_data[1]),
    .win2_valid    (win_valid[2]),
    .win2_ready    (win_ready[2]),
    .win2_data     (win_data[2]),
    .win3_valid    (win_valid[3]),
    .win3_ready    (win_ready[3]),
    .win3_data     (win_data[3]),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  rfs_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arid    (m_axi_arid),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rdata   (m_axi_rdata),
    .rid     (m_axi_rid),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_sink
    rfs_window_sink u_sink (
      .clk   (clk),
      .rst_n (rst_n),
      .lane  (2'(lane)),
      .valid (win_valid[lane]),
      .ready (win_ready[lane]),
      .data  (win_data[lane])
    );
  end

  // PORTS CLOSED IN RESET
  // Checked at every core edge and again just after the pin falls, since the synchronizer
  // must close the ports at once.
  int handshakes_in_reset = 0;

  task automatic check_closed(string when);
    if (job_ready) fail($sformatf("job_ready high %s", when));
    if (m_axi_arvalid) fail($sformatf("m_axi_arvalid high %s", when));
    if (m_axi_rready) fail($sformatf("m_axi_rready high %s", when));
    for (int lane = 0; lane < 4; lane++) begin
      if (win_valid[lane]) fail($sformatf("win%0d_valid high %s", lane, when));
    end
  endtask

  // A fall on the edge itself is judged by the check just after the fall, since a handshake
  // at that edge would be a recovery violation, not a port left open.
  always @(posedge clk) begin
    if (!rst_n && $realtime > clocks.reset_fall_time) begin
      if ((job_valid && job_ready) || (m_axi_arvalid && m_axi_arready)
          || (m_axi_rvalid && m_axi_rready) || |(win_valid & win_ready)) handshakes_in_reset++;
      check_closed("at a core edge while rst_n is low");
    end
  end

  always @(negedge rst_n) begin
    #0.001;
    if (!rst_n) check_closed("just after rst_n fell");
  end

  // PORTS OPENING AFTER THE CORE RESET
  // The synchronizer releases on the second clk edge after rst_n rises and the registered
  // resets follow on the third, so m_axi_rready and job_ready first read 1 after the fourth.
  // Each is sampled a quarter period after the edge. A release that lands on an edge is not
  // timed, since its order against the edge is the simulator's. The edge is found from the
  // time of the last one as well, because the release may be seen before that edge's update.
  localparam int PortsOpenEdge = 4;

  int      core_releases_checked = 0;
  realtime last_clk_rise = 0.0;

  always @(posedge clk) last_clk_rise = $realtime;

  always @(posedge rst_n) begin
    realtime released;
    bit      timed;
    released = $realtime;
    timed = released > 0.0 && released - last_clk_rise > 0.001
            && last_clk_rise + clocks.period_ns - released > 0.001;
    for (int edge_index = 1; timed && edge_index <= PortsOpenEdge; edge_index++) begin
      @(posedge clk);
      if ($realtime - released < 0.001) timed = 1'b0;
      #(clocks.period_ns / 4.0);
      if (!rst_n) timed = 1'b0;
      if (timed && (m_axi_rready !== (edge_index == PortsOpenEdge) || job_ready !== (edge_index == PortsOpenEdge))) begin
        fail($sformatf("after clk edge %0d from the release of rst_n, m_axi_rready %0b and job_ready %0b",
                       edge_index, m_axi_rready, job_ready));
        timed = 1'b0;
      end
    end
    if (timed) core_releases_checked++;
  end

  // JOB DRIVER
  int     job_gap_percent = 0;
  bit     job_hold = 1'b0;
  longint job_handshakes = 0;
  longint last_job_cycle = 0;
  bit     show_jobs = 1'b0;            // +show_jobs prints every job handshake

  always @(posedge clk) begin
    if (job_valid && job_ready) begin
      if (rst_n) accept_job(top_job_t'(job_data));
      if (show_jobs) $display("job %0d in cycle %0d: %h", job_handshakes, cycle, job_data);
      job_handshakes++;
      last_job_cycle = cycle;
      job_valid <= 1'b0;
    end
    if ((!job_valid || job_ready) && !job_hold && job_queue.size() != 0
        && !chance(job_gap_percent, StreamDriver)) begin
      job_data <= job_queue.pop_front();
      job_valid <= 1'b1;
    end
  end

  // COUNTED EVENTS
  always @(posedge clk) begin
    if (rst_n && job_valid && job_ready) job_event_cycles.push_back(cycle);
    if (rst_n && m_axi_arvalid && m_axi_arready) miss_event_cycles.push_back(cycle);
  end

  // APB MASTER
  int apb_timeout_cycles = 40;

  // One access; an access cut by presetn ends with completed = 0. Inputs change 10 ps after
  // the edge, because a simulator may show a task's nonblocking update to clocked logic at
  // the same edge.
  task automatic apb_access(input bit write, input int address, input logic [31:0] value,
                            output logic [31:0] data, output bit slverr, output bit completed);
    int waited;
    data = '0;
    slverr = 1'b0;
    completed = 1'b0;
    @(posedge pclk);
    if (!presetn) return;
    #0.01;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = 12'(address);
    apb_pwdata = value;
    if (write && register_writable(address)) begin
      write_pending = 1'b1;
      pending_address = address;
      pending_value = value;
    end
    @(posedge pclk or negedge presetn);
    if (presetn) begin
      #0.01;
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk or negedge presetn);
        if (!presetn) break;
        if (apb_pready) begin
          completed = 1'b1;
          data = apb_prdata;
          slverr = apb_pslverr;
          break;
        end
        waited++;
        if (waited > apb_timeout_cycles) begin
          fail($sformatf("PREADY not within %0d pclk cycles at %h", apb_timeout_cycles, address));
          break;
        end
      end
    end
    if (presetn) #0.01;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (completed && write && !slverr && register_writable(address)) begin
      register_shadow[address] = value & register_mask(address);
    end
    write_pending = 1'b0;
  endtask

  task automatic apb_write(int address, logic [31:0] value);
    logic [31:0] data;
    bit slverr;
    bit completed;
    apb_access(1'b1, address, value, data, slverr, completed);
    if (!completed || slverr) fail($sformatf("APB write %h: completed %0d PSLVERR %0d", address, completed, slverr));
  endtask

  task automatic apb_read(int address, output logic [31:0] data);
    bit slverr;
    bit completed;
    apb_access(1'b0, address, '0, data, slverr, completed);
    if (!completed || slverr) fail($sformatf("APB read %h: completed %0d PSLVERR %0d", address, completed, slverr));
  endtask

  task automatic apb_expect(int address, logic [31:0] expected, string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) fail($sformatf("%s at %h reads %h, expected %h", name, address, data, expected));
  endtask

  // RESETS
  // Edges fall between clock edges at a random phase, as the asynchronous pins allow.
  task automatic random_phase(real period);
    #(period * real'(random_range(5, 95)) / 100.0);
  endtask

  task automatic assert_core_reset();
    clocks.core_reset(1'b0);
    drop_jobs();
    clear_shadow();
    counters_cleared();
  endtask

  task automatic core_reset(int cycles);
    assert_core_reset();
    repeat (cycles) @(posedge clk);
    random_phase(clocks.period_ns);
    clocks.core_reset(1'b1);
  endtask

  task automatic apb_reset(int cycles);
    clocks.apb_reset(1'b0);
    repeat (cycles) @(posedge pclk);
    random_phase(clocks.pclk_period_ns);
    clocks.apb_reset(1'b1);
  endtask

  // Both resets together for their joint minimum, released in random order.
  task automatic both_resets();
    clocks.apb_reset(1'b0);
    assert_core_reset();
    fork
      begin
        repeat (CoreResetCycles) @(posedge clk);
        #(real'(random_range(0, 400)) * clocks.period_ns / 100.0);
        clocks.core_reset(1'b1);
      end
      begin
        repeat (ApbResetCycles) @(posedge pclk);
        #(real'(random_range(0, 100)) * clocks.pclk_period_ns / 100.0);
        clocks.apb_reset(1'b1);
      end
    join
  endtask

  // Minimum reset lengths of the specification
  localparam int CoreResetCycles = 8;
  localparam int ApbResetCycles = 4;

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit jobs_busy();
    return job_queue.size() != 0 || job_valid || outstanding.num() != 0;
  endfunction

  task automatic wait_jobs_done(int limit, string what);
    longint start;
    start = cycle;
    while (jobs_busy() && cycle - start < limit) @(posedge clk);
    if (jobs_busy()) begin
      fail($sformatf("%s: %0d jobs open and %0d queued after %0d cycles", what, outstanding.num(),
                     job_queue.size(), limit));
      foreach (outstanding[tag]) begin
        $display("  open job %0d: lane %0d, %0d of %0d windows", tag, outstanding[tag].lane,
                 outstanding[tag].received, window_count(outstanding[tag].expected));
      end
    end
  endtask

  // Waits for the accepted count to reach a value and gives the acceptance cycle.
  task automatic wait_accepted(int count, output longint accepted_cycle);
    longint start;
    start = cycle;
    while (jobs_accepted < count && cycle - start < 5000) @(posedge clk);
    if (jobs_accepted < count) fail("job not accepted within 5000 cycles");
    accepted_cycle = cycle;
  endtask

  // REFERENCES
  task automatic program_reference(int index, int width, int height, int subx, int suby,
                                   logic [33:0] base_y, logic [33:0] base_u, logic [33:0] base_v,
                                   int luma_stride, int chroma_stride, logic [5:0][31:0] mat);
    logic [33:0] base[3];
    base[0] = base_y;
    base[1] = base_u;
    base[2] = base_v;
    for (int parameter_index = 0; parameter_index < 6; parameter_index++) begin
      apb_write(reference_register(index, 4 * parameter_index), mat[parameter_index]);
    end
    apb_write(reference_register(index, OffsetSize), {3'd0, 13'(height), 3'd0, 13'(width)});
    apb_write(reference_register(index, OffsetFormat), {30'd0, 1'(suby), 1'(subx)});
    for (int plane = 0; plane < 3; plane++) begin
      apb_write(reference_register(index, OffsetBase + 8 * plane), {base[plane][25:0], 6'd0});
      apb_write(reference_register(index, OffsetBase + 8 * plane + 4), {24'd0, base[plane][33:26]});
    end
    apb_write(reference_register(index, OffsetStride), {4'd0, 12'(chroma_stride), 4'd0, 12'(luma_stride)});
  endtask

  function automatic logic [5:0][31:0] identity_model(longint shift_x, longint shift_y);
    logic [5:0][31:0] mat;
    mat[0] = 32'(shift_x);
    mat[1] = 32'(shift_y);
    mat[2] = 32'd65536;
    mat[3] = 32'd0;
    mat[4] = 32'd0;
    mat[5] = 32'd65536;
    return mat;
  endfunction

  // An affine model within the shear limits around (centre_x, centre_y) in the projection's
  // coordinates, moved by (motion_x, motion_y) samples and a random fraction.
  function automatic logic [5:0][31:0] affine_model(longint centre_x, longint centre_y, int spread,
                                                    int motion_x, int motion_y, int stream = StreamTest);
    logic [5:0][31:0] mat;
    longint mat2;
    longint mat3;
    longint mat4;
    longint mat5;
    longint fraction_x;
    longint fraction_y;
    mat2 = 65536 + random_range(-spread, spread, stream);
    mat3 = random_range(-spread, spread, stream);
    mat4 = random_range(-spread, spread, stream);
    mat5 = 65536 + random_range(-spread, spread, stream);
    fraction_x = random_range(0, 65535, stream);
    fraction_y = random_range(0, 65535, stream);
    mat[0] = 32'(-((mat2 - 65536) * centre_x + mat3 * centre_y) + (longint'(motion_x) <<< 16) + fraction_x);
    mat[1] = 32'(-(mat4 * centre_x + (mat5 - 65536) * centre_y) + (longint'(motion_y) <<< 16) + fraction_y);
    mat[2] = 32'(mat2);
    mat[3] = 32'(mat3);
    mat[4] = 32'(mat4);
    mat[5] = 32'(mat5);
    return mat;
  endfunction

  function automatic top_job_t make_job(int reference_index, int plane, int x, int y, int width,
                                        int height, bit local_model, logic [5:0][31:0] mat,
                                        int stream = StreamTest);
    top_job_t job;
    job = '0;
    job.ref_index = 3'(reference_index);
    job.plane = 2'(plane);
    job.local_model = local_model;
    job.x = 13'(x);
    job.y = 13'(y);
    job.w8m1 = 3'(width / 8 - 1);
    job.h8m1 = 3'(height / 8 - 1);
    job.reserved = 18'(random32(stream));
    for (int index = 0; index < 6; index++) job.parameters[64 + 32 * index +: 32] = mat[index];
    return job;
  endfunction

  // A block of a plane with a local model around its own centre, or the global model.
  function automatic top_job_t block_job(int reference_index, int plane, int x, int y, int width,
                                         int height, bit local_model, int spread, int motion,
                                         int stream = StreamTest);
    reference_t reference;
    plane_geometry_t geometry;
    logic [5:0][31:0] mat;
    longint centre_x;
    longint centre_y;
    int motion_x;
    int motion_y;
    reference = shadow_reference(reference_index, 1'b0);
    geometry = plane_geometry(reference, plane);
    centre_x = longint'(x + width / 2) <<< int'(geometry.subx);
    centre_y = longint'(y + height / 2) <<< int'(geometry.suby);
    motion_x = random_range(-motion, motion, stream);
    motion_y = random_range(-motion, motion, stream);
    mat = affine_model(centre_x, centre_y, spread, motion_x, motion_y, stream);
    return make_job(reference_index, plane, x, y, width, height, local_model, mat, stream);
  endfunction

  // The planes of reference r lie two 4 MB regions apart, from region 8r + 2p + 1.
  function automatic logic [33:0] plane_base(int reference_index, int plane, int offset);
    return 34'((longint'(8 * reference_index + 2 * plane + 1) <<< 16) + offset);
  endfunction

  // Seven references: 0 to 3 are 1920x1080, 4 to 6 are 2048x1080; 3 and 6 are 4:4:4.
  task automatic standard_references();
    for (int index = 0; index < 7; index++) begin
      int width;
      int stride;
      int chroma_stride;
      int sub;
      int motion_x;
      int motion_y;
      int offset[3];
      logic [5:0][31:0] mat;
      width = index < 4 ? 1920 : 2048;
      stride = width / 8;
      sub = (index == 3 || index == 6) ? 0 : 1;
      chroma_stride = sub ? stride / 2 : stride;
      motion_x = random_range(-6, 6);
      motion_y = random_range(-6, 6);
      mat = affine_model(longint'(width / 2), 540, 600, motion_x, motion_y);
      for (int plane = 0; plane < 3; plane++) offset[plane] = 64 * random_range(0, 63);
      program_reference(index, width, 1080, sub, sub, plane_base(index, 0, offset[0]),
                        plane_base(index, 1, offset[1]), plane_base(index, 2, offset[2]), stride,
                        chroma_stride, mat);
    end
  endtask

  // Changes the memory behind one reference: every region of its three planes.
  function automatic void bump_generation(int reference_index);
    for (int plane = 0; plane < 3; plane++) begin
      longint region;
      region = longint'(plane_base(reference_index, plane, 0)) >>> 16;
      for (longint step = 0; step < 2; step++) begin
        if (generation_of_region.exists(region + step)) generation_of_region[region + step]++;
        else generation_of_region[region + step] = 1;
      end
    end
  endfunction

  function automatic int pick_size(int stream = StreamTest);
    int draw;
    draw = random_range(0, 99, stream);
    if (draw < 35) return 16;
    if (draw < 80) return 32;
    return 64;
  endfunction

  // A row of neighbouring blocks of one plane, so that round-robin spreads them over lanes.
  task automatic push_block_row(int reference_index, int plane, int blocks, int width, int height,
                                int local_percent, int spread, int motion, int stream = StreamTest);
    reference_t reference;
    plane_geometry_t geometry;
    int x0;
    int y;
    reference = shadow_reference(reference_index, 1'b0);
    geometry = plane_geometry(reference, plane);
    x0 = 8 * random_range(0, (int'(geometry.lastx) + 1 - blocks * width) / 8, stream);
    y = 8 * random_range(0, (int'(geometry.lasty) + 1 - height) / 8, stream);
    for (int block = 0; block < blocks; block++) begin
      top_job_t job;
      int attempts;
      bit local_model;
      attempts = 0;
      do begin
        local_model = chance(local_percent, stream);
        job = block_job(reference_index, plane, x0 + block * width, y, width, height, local_model,
                        spread, motion, stream);
        attempts++;
      end while (top_job_invalid(job, reference) && attempts < 20);
      push_job(job);
    end
  endtask

  // Keeps the job queue fed with rows of the workload mix until count jobs are pushed. The
  // first three rows fall on 1920x1080 4:2:0 references, on Y, U and V.
  int workload_420_jobs[3] = '{0, 0, 0};

  task automatic feed_workload(int count, int local_percent, int spread, int motion);
    int pushed;
    int rows;
    pushed = 0;
    rows = 0;
    while (pushed < count) begin
      int blocks;
      int width;
      int height;
      int reference_index;
      int plane;
      wait (job_queue.size() < 6);
      width = pick_size();
      height = pick_size();
      blocks = random_range(3, 6);
      if (blocks > count - pushed) blocks = count - pushed;
      reference_index = random_range(0, 6);
      plane = 0;
      if (!chance(70)) plane = random_range(1, 2);
      if (rows < 3) begin
        reference_index = rows;
        plane = rows;
      end
      push_block_row(reference_index, plane, blocks, width, height, local_percent, spread, motion);
      if (reference_index < 3) workload_420_jobs[plane] += blocks;
      pushed += blocks;
      rows++;
    end
  endtask

  // THROUGHPUT
  // Steady state runs from the window at 15% of all windows to the one at 85%.
  localparam int WorkloadCyclesPerWindow = 64;   // the specification's sustained rate a lane

  function automatic int worst_cycles_per_window(bit report);
    longint all_cycles[$];
    longint first;
    longint last;
    int worst;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (window_done_cycle[lane][index]) all_cycles.push_back(window_done_cycle[lane][index]);
    end
    all_cycles.sort();
    if (all_cycles.size() < 40) return 0;
    first = all_cycles[all_cycles.size() * 15 / 100];
    last = all_cycles[all_cycles.size() * 85 / 100];
    worst = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int count;
      int lane_cycles;
      count = 0;
      foreach (window_done_cycle[lane][index]) begin
        if (window_done_cycle[lane][index] > first && window_done_cycle[lane][index] <= last) count++;
      end
      lane_cycles = count == 0 ? 999999 : int'((last - first + count - 1) / count);
      if (report) $display("lane %0d: %0d windows in cycles %0d to %0d, %0d cycles per window",
                           lane, count, first, last, lane_cycles);
      if (lane_cycles > worst) worst = lane_cycles;
    end
    return worst;
  endfunction

  function automatic void clear_window_times();
    for (int lane = 0; lane < 4; lane++) window_done_cycle[lane].delete();
  endfunction

  // TESTS
  // Counter reads alongside a test's own traffic
  bit counter_reader_running = 1'b0;
  bit counter_reader_done = 1'b1;

  // WORKLOAD
  // Rows of neighbouring blocks (16, 32 or 64 samples a side, 35/45/20 percent each way)
  // over seven references, Y on 70% of the rows, local models on half the blocks.
  task automatic test_workload();
    int jobs;
    int worst;
    int distinct;
    if (!$value$plusargs("jobs=%d", jobs)) jobs = 72;
    axi_latency_min = 100;
    axi_latency_max = 200;
    standard_references();
    clear_window_times();
    counter_reader_running = 1'b1;
    fork
      counter_reader(40);
    join_none
    feed_workload(jobs, 50, 1200, 8);
    wait_jobs_done(200000, "workload");
    counter_reader_running = 1'b0;
    wait (counter_reader_done);
    worst = worst_cycles_per_window(1'b1);
    distinct = reads_per_tile.num();
    $display("workload: %0d windows, %0d AXI reads of %0d distinct tiles, %.2f new tiles per window",
             windows_received, reads_total, distinct, real'(reads_total) / real'(windows_received));
    $display("workload: %0d, %0d and %0d jobs on Y, U and V of 1920x1080 4:2:0 references", workload_420_jobs[0],
             workload_420_jobs[1], workload_420_jobs[2]);
    $display("FIGURE cycles_per_window %0d", worst);
    if (worst > WorkloadCyclesPerWindow) begin
      fail($sformatf("worst lane at %0d cycles per window, above %0d", worst, WorkloadCyclesPerWindow));
    end

    // More than 32 reads open, returned out of order, with six-bit IDs
    if (max_reads_in_flight <= 32) fail($sformatf("at most %0d AXI reads open", max_reads_in_flight));
    if (highest_id < 32) fail($sformatf("highest ARID %0d", highest_id));
    if (out_of_order_returns == 0) fail("no R beat returned out of order");
  endtask

  // REGISTER MAP
  task automatic expect_slverr(bit write, int address);
    logic [31:0] data;
    bit slverr;
    bit completed;
    apb_access(write, address, 32'hA5A5_5A5A, data, slverr, completed);
    if (!completed || !slverr) fail($sformatf("address %h: completed %0d PSLVERR %0d, expected PSLVERR", address, completed, slverr));
    if (!write && data != 0) fail($sformatf("unmapped address %h reads %h", address, data));
  endtask

  task automatic check_reference_registers(int index);
    for (int register_index = 0; register_index < ReferenceRegisters; register_index++) begin
      int address;
      address = reference_register(index, 4 * register_index);
      apb_expect(address, shadow_value(address), "reference register");
    end
  endtask

  task automatic register_checks();
    int unmapped[7] = '{'h014, 'h0FC, 'h13C, 'h2C0, 'h2FC, 'h800, 'hFFC};
    apb_expect(RegisterId, IdValue, "ID");
    apb_expect(RegisterControl, 32'd0, "CTRL");
    apb_expect(RegisterStatus, 32'd1 << StatusIdle, "STATUS after reset");
    apb_expect(RegisterErrorLow, 32'd0, "ERR_ADDR_LO");
    apb_expect(RegisterErrorHigh, 32'd0, "ERR_ADDR_HI");
    for (int index = 0; index < 7; index++) check_reference_registers(index);

    // Field masks of every reference register, all ones then random
    for (int register_index = 0; register_index < ReferenceRegisters; register_index++) begin
      apb_write(reference_register(5, 4 * register_index), 32'hFFFF_FFFF);
    end
    check_reference_registers(5);
    for (int register_index = 0; register_index < ReferenceRegisters; register_index++) begin
      logic [31:0] value;
      value = random32();
      apb_write(reference_register(5, 4 * register_index), value);
    end
    check_reference_registers(5);

    // Read-only fields ignore writes
    apb_write(RegisterId, 32'h0);
    apb_write(RegisterErrorLow, 32'hFFFF_FFC0);
    apb_write(RegisterErrorHigh, 32'hFF);
    apb_write(RegisterStatus, 32'h5);
    apb_expect(RegisterId, IdValue, "ID after a write");
    apb_expect(RegisterErrorLow, 32'd0, "ERR_ADDR_LO after a write");
    apb_expect(RegisterErrorHigh, 32'd0, "ERR_ADDR_HI after a write");
    apb_expect(RegisterStatus, 32'd1 << StatusIdle, "STATUS after a write");

    // Unmapped addresses
    foreach (unmapped[index]) begin
      expect_slverr(1'b0, unmapped[index]);
      expect_slverr(1'b1, unmapped[index]);
    end
    for (int index = 0; index < 7; index++) check_reference_registers(index);
  endtask

  // DIRECTED
  task automatic test_directed();
    int invalid_before;
    logic [5:0][31:0] mat;
    logic [31:0] status;
    top_job_t job;
    axi_latency_min = 20;
    axi_latency_max = 120;
    window_stall_percent = '{20, 20, 20, 20};
    job_gap_percent = 20;

    // Jobs on unprogrammed references after reset
    for (int index = 0; index < 8; index++) push_job(make_job(index, 0, 64, 64, 16, 16, 1'b1, identity_model(0, 0)));
    push_job(make_job(0, 1, 0, 0, 64, 64, 1'b0, identity_model(0, 0)));
    wait_jobs_done(3000, "unprogrammed references");
    if (invalid_headers != 9) fail($sformatf("%0d invalid headers for 9 jobs on unprogrammed references", invalid_headers));

    register_checks();
    standard_references();

    // Invalid jobs of every kind between valid ones
    invalid_before = invalid_headers;
    job = make_job(7, 0, 64, 64, 32, 16, 1'b1, identity_model(0, 0));
    push_job(job);
    push_job(block_job(0, 0, 128, 64, 16, 16, 1'b1, 500, 4));
    job = make_job(1, 3, 64, 64, 16, 16, 1'b1, identity_model(0, 0));
    push_job(job);
    mat = identity_model(0, 0);
    mat[2] = 32'(65536 + 20000);
    push_job(make_job(2, 0, 64, 64, 16, 16, 1'b1, mat));
    mat = identity_model(0, 0);
    mat[2] = 32'd0;
    push_job(make_job(2, 0, 64, 64, 16, 16, 1'b1, mat));
    mat[2] = -32'sd65536;
    push_job(make_job(2, 0, 64, 64, 16, 16, 1'b1, mat));
    mat = identity_model(0, 0);
    mat[3] = 32'd131072;
    push_job(make_job(2, 0, 64, 64, 16, 16, 1'b1, mat));
    mat = identity_model(0, 0);
    mat[4] = -32'sd131073;
    push_job(make_job(2, 1, 64, 64, 16, 16, 1'b1, mat));
    mat = identity_model(0, 0);
    mat[4] = 32'd9000;
    mat[5] = 32'(65536 + 9000);
    push_job(make_job(2, 2, 64, 64, 16, 16, 1'b1, mat));
    push_job(block_job(4, 1, 64, 64, 16, 16, 1'b1, 500, 4));
    wait_jobs_done(5000, "invalid jobs");
    if (invalid_headers - invalid_before != 8) fail($sformatf("%0d invalid headers for 8 invalid jobs", invalid_headers - invalid_before));

    stride_below_width_jobs();

    // An invalid job behind a valid one that waits for its reads, in each lane. The look-ahead
    // reaches the invalid job's descriptor first and must make no read for it.
    invalid_before = invalid_headers;
    for (int index = 0; index < 4; index++) push_job(block_job(4, 0, 256 + 64 * index, 512, 16, 16, 1'b1, 500, 4));
    for (int index = 0; index < 4; index++) push_job(make_job(7, 0, 64, 64, 16, 16, 1'b1, identity_model(0, 0)));
    wait_jobs_done(5000, "invalid jobs behind valid ones");
    if (invalid_headers - invalid_before != 4) fail($sformatf("%0d invalid headers for 4 invalid jobs", invalid_headers - invalid_before));

    // Global model failing the shear check, then a valid one on the same reference
    mat = identity_model(0, 0);
    mat[3] = 32'd12000;
    for (int index = 0; index < 6; index++) apb_write(reference_register(2, 4 * index), mat[index]);
    invalid_before = invalid_headers;
    push_job(make_job(2, 0, 200, 100, 16, 8, 1'b0, identity_model(0, 0)));
    wait_jobs_done(3000, "global shear failure");
    if (invalid_headers - invalid_before != 1) fail("global model beyond the shear limits not rejected");
    mat = affine_model(960, 540, 800, 3, -2);
    for (int index = 0; index < 6; index++) apb_write(reference_register(2, 4 * index), mat[index]);
    push_job(make_job(2, 0, 200, 100, 16, 8, 1'b0, identity_model(0, 0)));
    wait_jobs_done(3000, "global model");

    // A 64x64 block whose footprint starts at x = 5 mod 8, y = 1 mod 4
    push_job(make_job(0, 0, 64, 64, 64, 64, 1'b1, identity_model(0, 0)));
    push_job(make_job(4, 0, 512, 256, 64, 64, 1'b1, identity_model(0, 0)));
    push_job(make_job(1, 0, 640, 320, 64, 64, 1'b1, identity_model(65536 / 2, 65536 / 4)));
    wait_jobs_done(20000, "64x64 blocks");

    // STATUS.IDLE while jobs run
    push_job(block_job(5, 0, 256, 256, 64, 64, 1'b1, 500, 4));
    wait (outstanding.num() != 0);
    apb_read(RegisterStatus, status);
    if (status[StatusIdle]) fail("STATUS.IDLE reads 1 with a job open");
    wait_jobs_done(20000, "busy job");
    wait_cycles(40);
    apb_expect(RegisterStatus, 32'd1 << StatusIdle, "STATUS when idle");

    capture_under_backpressure();
    window_stall_percent = '{0, 0, 0, 0};
    overtaken_lookahead();
  endtask

  // STRIDE BELOW THE WIDTH
  // Reference 2 is 1920x1080 4:2:0, 240 tiles wide in luma and 120 in chroma. A plane whose
  // stride is one tile short, or 0, gives the header beat alone with the invalid flag and no
  // AXI read; each write waits for the jobs before it, so every job sees one stride.
  task automatic stride_below_width_jobs();
    int address;
    logic [31:0] strides;
    int invalid_before;
    int reads_before;
    address = reference_register(2, OffsetStride);
    strides = shadow_value(address);
    invalid_before = invalid_headers;
    reads_before = reads_total;
    apb_write(address, {4'd0, 12'd120, 4'd0, 12'd239});
    push_job(make_job(2, 0, 64, 64, 16, 16, 1'b1, identity_model(0, 0)));
    push_job(make_job(2, 0, 1800, 1000, 64, 64, 1'b1, identity_model(0, 0)));
    push_job(block_job(2, 0, 512, 256, 32, 16, 1'b0, 500, 4));
    wait_jobs_done(3000, "luma stride below the width");
    apb_write(address, {4'd0, 12'd119, 4'd0, 12'd240});
    push_job(make_job(2, 1, 64, 64, 16, 16, 1'b1, identity_model(0, 0)));
    push_job(make_job(2, 2, 880, 500, 64, 32, 1'b1, identity_model(0, 0)));
    wait_jobs_done(3000, "chroma stride below the width");
    apb_write(address, {4'd0, 12'd0, 4'd0, 12'd240});
    push_job(make_job(2, 1, 0, 0, 8, 8, 1'b1, identity_model(0, 0)));
    wait_jobs_done(3000, "chroma stride 0");
    if (invalid_headers - invalid_before != 6)
      fail($sformatf("%0d invalid headers for 6 jobs whose stride is below the width", invalid_headers - invalid_before));
    if (reads_total != reads_before)
      fail($sformatf("%0d AXI reads for jobs whose stride is below the width", reads_total - reads_before));

    // The same planes at strides equal to the width
    apb_write(address, strides);
    push_job(make_job(2, 0, 64, 64, 16, 16, 1'b1, identity_model(0, 0)));
    push_job(make_job(2, 1, 64, 64, 16, 16, 1'b1, identity_model(0, 0)));
    wait_jobs_done(3000, "strides equal to the width");
    if (invalid_headers - invalid_before != 6) fail("a job whose stride equals the width was rejected");
  endtask

  // LOOK-AHEAD OVERTAKEN BY DEMAND
  // Demand lookups go first, so the windows of a job that hits in L1 hold off the look-ahead
  // while it walks the next job's one window. Demand then takes that window, and the
  // look-ahead must drop the rest of its walk before the window behind, at the frame corner,
  // whose rectangle is two tiles by three. A slot left over from the 3x4 walk would read a
  // tile that no job uses. Every lane holds the same jobs, so the round-robin start is free.
  task automatic overtaken_lookahead();
    top_job_t hit_job;
    top_job_t small_job;
    top_job_t corner_job;
    job_gap_percent = 0;
    hit_job = make_job(4, 0, 1024, 512, 16, 24, 1'b1, identity_model(0, 0));
    small_job = make_job(4, 0, 1200, 640, 8, 8, 1'b1, identity_model(0, 0));
    corner_job = make_job(5, 0, 0, 0, 8, 8, 1'b1, identity_model(0, 0));

    // L1 fill in every lane
    for (int index = 0; index < 4; index++) push_job(hit_job);
    for (int index = 0; index < 4; index++) push_job(small_job);
    wait_jobs_done(5000, "L1 fill for the look-ahead case");

    // Hits, one window, then the corner
    for (int index = 0; index < 4; index++) push_job(hit_job);
    for (int index = 0; index < 4; index++) push_job(small_job);
    for (int index = 0; index < 4; index++) push_job(corner_job);
    wait_jobs_done(5000, "look-ahead overtaken by demand");
  endtask

  // Registers written while accepted jobs wait behind blocked window outputs must not
  // reach them; jobs accepted after each write's PREADY see it.
  task automatic capture_under_backpressure();
    logic [5:0][31:0] mat;
    int first;
    int accepted_before;
    int accepted_after;
    first = jobs_accepted;
    window_blocked = '{1, 1, 1, 1};
    // The lanes' job slots, descriptor queues and window buffers hold about five 16x16 jobs
    // each, and the queue and setup four more, so 48 jobs are needed to close job_ready.
    for (int block = 0; block < 48; block++) begin
      mat = affine_model(960, 540, 800, 2, 2);
      push_job(make_job(1, block % 3, 64 + 16 * (block % 24), 96 + 16 * (block / 24), 16, 16, block % 2 == 0,
                        mat));
    end
    wait_cycles(400);
    if (job_ready) fail("job_ready high with every window output blocked");
    accepted_before = jobs_accepted - first;
    mat = affine_model(800, 400, 1000, -5, 3);
    program_reference(1, 1600, 900, 0, 0, plane_base(1, 0, 4096), plane_base(1, 1, 128),
                      plane_base(1, 2, 8192), 200, 200, mat);
    accepted_after = jobs_accepted - first;
    open_one_lane(1);
    accepted_after = jobs_accepted - first - accepted_after;

    // Lane 1 blocked again and filled, then lane 2 alone
    window_blocked[1] = 1'b1;
    for (int block = 0; block < 16; block++) begin
      mat = affine_model(800, 400, 1000, 2, 2);
      push_job(make_job(1, 0, 64 + 16 * block, 400, 16, 16, 1'b1, mat));
    end
    wait_cycles(300);
    if (job_ready) fail("job_ready high with every window output blocked again");
    open_one_lane(2);

    window_blocked = '{0, 0, 0, 0};
    wait_jobs_done(20000, "jobs under back-pressure");
    $display("register writes under back-pressure: %0d jobs accepted before, %0d after", accepted_before, accepted_after);
    if (accepted_before < 8 || accepted_after < 1) fail("back-pressure case did not hold jobs on both sides of the writes");
  endtask

  // With every other output blocked and its lane full, each job waiting must go to the lane
  // whose output opens, since a job is offered only to a lane with a free job slot.
  task automatic open_one_lane(int lane);
    longint start;
    window_blocked[lane] = 1'b0;
    start = cycle;
    while ((job_queue.size() != 0 || job_valid) && cycle - start < 8000) @(posedge clk);
    if (job_queue.size() != 0 || job_valid) begin
      fail($sformatf("only lane %0d open: %0d jobs not accepted after %0d cycles", lane,
                     job_queue.size() + int'(job_valid), cycle - start));
    end
    else $display("only lane %0d open: every waiting job accepted in %0d cycles", lane, cycle - start);
  endtask

  // PLANES, EDGES AND SET SPREAD
  task automatic test_planes();
    logic [5:0][31:0] mat;
    int tiles_in_set[int];
    int crowded = 0;
    int references[7] = '{4, 0, 1, 2, 3, 5, 6};
    axi_latency_min = 30;
    axi_latency_max = 150;

    // Every tile of a 128x64 area of a 2048-wide frame is fetched once, luma and chroma
    program_reference(4, 2048, 1080, 1, 1, plane_base(4, 0, 0), plane_base(4, 1, 0),
                      plane_base(4, 2, 0), 256, 128, identity_model(0, 0));
    for (int plane = 0; plane < 2; plane++) begin
      for (int by = 0; by < 2; by++) begin
        for (int bx = 0; bx < 4; bx++) begin
          push_job(block_job(4, plane, 256 + 32 * bx, 128 + 32 * by, 32, 32, 1'b1, 300, 2));
        end
      end
    end
    wait_jobs_done(40000, "2048-wide area");
    // A tile of an L2 set that five or more tiles of the area share may be evicted and read again.
    foreach (reads_per_tile[tile]) begin
      if (tiles_in_set.exists(l2_set_of(tile))) tiles_in_set[l2_set_of(tile)]++;
      else tiles_in_set[l2_set_of(tile)] = 1;
    end
    foreach (reads_per_tile[tile]) begin
      if (tiles_in_set[l2_set_of(tile)] > 4) crowded++;
      else if (reads_per_tile[tile] != 1) fail($sformatf("tile %h of a 2048-wide frame read %0d times", tile, reads_per_tile[tile]));
    end
    $display("2048-wide area: %0d tiles, each read once but %0d in sets of five or more", reads_per_tile.num(), crowded);

    columns_apart();
    overlapping_planes();

    // Chroma formats, odd sizes, per-plane bases and strides
    window_stall_percent = '{10, 10, 10, 10};
    mat = affine_model(960, 540, 900, 3, -3);
    program_reference(0, 1920, 1080, 1, 1, plane_base(0, 0, 64), plane_base(0, 1, 3000),
                      plane_base(0, 2, 7), 240, 120, mat);
    mat = affine_model(960, 540, 900, -2, 4);
    program_reference(1, 1920, 1080, 0, 0, plane_base(1, 0, 0), plane_base(1, 1, 5),
                      plane_base(1, 2, 999), 240, 240, mat);
    mat = affine_model(958, 538, 900, 1, 1);
    program_reference(2, 1917, 1077, 1, 1, plane_base(2, 0, 11), plane_base(2, 1, 0),
                      plane_base(2, 2, 4096), 240, 120, mat);
    mat = affine_model(640, 360, 900, 0, 0);
    program_reference(3, 1280, 720, 1, 0, plane_base(3, 0, 0), plane_base(3, 1, 100),
                      plane_base(3, 2, 200), 160, 80, mat);
    mat = affine_model(32, 16, 900, 0, 0);
    program_reference(5, 64, 32, 1, 1, plane_base(5, 0, 0), plane_base(5, 1, 0),
                      plane_base(5, 2, 1), 8, 4, mat);
    mat = affine_model(4096, 32, 900, 0, 0);
    program_reference(6, 8191, 64, 1, 1, plane_base(6, 0, 0), plane_base(6, 1, 3),
                      plane_base(6, 2, 0), 1024, 512, mat);
    foreach (references[index]) begin
      int reference_index;
      reference_t reference;
      reference_index = references[index];
      reference = shadow_reference(reference_index, 1'b0);
      for (int plane = 0; plane < 3; plane++) begin
        plane_geometry_t geometry;
        int last_x;
        int last_y;
        int width;
        int height;
        geometry = plane_geometry(reference, plane);
        last_x = int'(geometry.lastx);
        last_y = int'(geometry.lasty);
        width = last_x + 1 >= 32 ? 32 : 16;
        height = last_y + 1 >= 32 ? 16 : 8;
        // inside, with the local and the global model
        push_job(block_job(reference_index, plane, (last_x + 1 - width) / 2 & ~7, (last_y + 1 - height) / 2 & ~7,
                           width, height, 1'b1, 900, 6));
        push_job(block_job(reference_index, plane, (last_x + 1 - width) / 3 & ~7, (last_y + 1 - height) / 3 & ~7,
                           width, height, 1'b0, 900, 6));
        // each edge and corner, reaching past it
        push_job(make_job(reference_index, plane, last_x + 1 - width, last_y + 1 - height, width, height,
                          1'b1, identity_model(5 <<< 16, 3 <<< 16)));
        push_job(make_job(reference_index, plane, 0, 0, width, height, 1'b1,
                          identity_model(-(6 <<< 16) + 12345, -(5 <<< 16) + 777)));
        push_job(make_job(reference_index, plane, last_x + 1 - width, 0, width, 8, 1'b1,
                          identity_model(2 <<< 16, -(9 <<< 16))));
        push_job(make_job(reference_index, plane, 0, last_y + 1 - 8, 8, 8, 1'b1,
                          identity_model(-(3 <<< 16), 7 <<< 16)));
        // far outside the plane
        push_job(make_job(reference_index, plane, 0, 0, 8, 16, 1'b1,
                          identity_model(-(3000 <<< 16), 40000)));
        push_job(make_job(reference_index, plane, 0, 0, 16, 8, 1'b1,
                          identity_model(longint'(9000) <<< 16, longint'(9000) <<< 16)));
      end
      wait_jobs_done(40000, $sformatf("planes of reference %0d", reference_index));
    end
    window_stall_percent = '{0, 0, 0, 0};
  endtask

  // TILES 16 COLUMNS APART
  // In a 1920-wide plane from tile 0x1000, tiles (0, 0) and (16, 0) lie at 0x1000 and 0x1010,
  // and (0, 16) at 0x1F00: one L2 set, with tags that differ in one low bit. Every lane reads
  // each of them in turn, luma and chroma, and each window must show its own tile's samples.
  longint columns_apart_tiles[6] = '{'h1000, 'h1010, 'h1020, 'h1F00, 'h4000, 'h4010};

  task automatic columns_apart();
    int positions[7][2] = '{'{0, 0}, '{128, 0}, '{0, 64}, '{256, 0}, '{0, 0}, '{128, 64}, '{128, 0}};
    program_reference(5, 1920, 1080, 1, 1, 34'h1000, 34'h4000, 34'h6000, 240, 120, identity_model(0, 0));
    for (int plane = 0; plane < 2; plane++) begin
      foreach (positions[index]) begin
        for (int lane = 0; lane < 4; lane++) begin
          push_job(make_job(5, plane, positions[index][0], positions[index][1], 8, 8, 1'b1, identity_model(0, 0)));
        end
      end
      wait_jobs_done(20000, "tiles 16 columns apart");
    end
    foreach (columns_apart_tiles[index]) begin
      if (!reads_per_tile.exists(columns_apart_tiles[index]))
        fail($sformatf("tile %h of the columns-apart case never read", columns_apart_tiles[index]));
    end
  endtask

  // PLANES OVERLAPPING IN MEMORY
  // Reference 6's luma starts one tile after reference 5's, so one address is tile (k + 1, y)
  // of reference 5 and (k, y) of reference 6. Requests for it with the two coordinates take
  // two L2 entries and two L1 banks, and the tile may stand in two ways of one L2 set. The
  // first pair misses together behind held reads, the copies after it hit.
  task automatic overlapping_planes();
    top_job_t first;
    top_job_t second;
    longint tiles[$];
    longint other[$];
    program_reference(6, 1920, 1080, 1, 1, 34'h1001, 34'h8000, 34'hA000, 240, 120, identity_model(0, 0));
    first = make_job(5, 0, 520, 200, 16, 16, 1'b1, identity_model(0, 0));
    second = make_job(6, 0, 512, 200, 16, 16, 1'b1, identity_model(0, 0));
    job_tiles(first, tiles);
    job_tiles(second, other);
    if (tiles.size() != other.size()) fail("overlapping planes: the two jobs read different tiles");
    foreach (tiles[index]) if (other.size() > index && tiles[index] != other[index]) fail($sformatf("overlapping planes: tile %0d differs", index));
    hold_tiles(tiles);
    push_job(first);
    push_job(second);
    wait_reads(tiles, 2000);
    wait_cycles(60);
    release_tiles(tiles, cycle + 2);
    wait_jobs_done(5000, "overlapping planes, misses");
    forget_holds(tiles);
    for (int copy = 0; copy < 4; copy++) begin
      push_job(first);
      push_job(second);
    end
    wait_jobs_done(10000, "overlapping planes, hits");
    $display("overlapping planes: %0d tiles, %0d reads of the first", tiles.size(), reads_per_tile[tiles[0]]);
  endtask

  // COLLISIONS
  // Seven references whose planes share the low 16 tile-address bits, so one position
  // maps to one L2 set and one L1 line in all of them.
  function automatic void job_tiles(top_job_t job, ref longint tiles[$]);
    lane_job_t lane_job;
    bit seen[longint];
    lane_job = top_lane_job(job, shadow_reference(int'(job.ref_index), 1'b0));
    tiles.delete();
    if (lane_job.invalid) return;
    note_rows(lane_job);
    for (int index = 0; index < window_count(lane_job); index++) begin
      tile_list_t list;
      list = window_tiles(lane_job, subblock_row(lane_job, index), subblock_column(lane_job, index));
      for (int tile = 0; tile < list.count; tile++) begin
        if (!seen.exists(longint'(list.tile[tile]))) begin
          seen[longint'(list.tile[tile])] = 1'b1;
          tiles.push_back(longint'(list.tile[tile]));
        end
      end
    end
  endfunction

  task automatic hold_tiles(longint tiles[$]);
    foreach (tiles[index]) release_cycle[tiles[index]] = cycle + 1000000;
  endtask

  task automatic release_tiles(longint tiles[$], longint when);
    foreach (tiles[index]) release_cycle[tiles[index]] = when;
  endtask

  task automatic forget_holds(longint tiles[$]);
    foreach (tiles[index]) release_cycle.delete(tiles[index]);
  endtask

  task automatic wait_reads(longint tiles[$], int limit);
    longint start;
    bit all_seen;
    start = cycle;
    do begin
      @(posedge clk);
      all_seen = 1'b1;
      foreach (tiles[index]) if (!reads_per_tile.exists(tiles[index])) all_seen = 1'b0;
    end while (!all_seen && cycle - start < limit);
  endtask

  function automatic top_job_t collision_job(int reference_index, int trial, int width, int height);
    return make_job(reference_index, 0, 40 + 40 * (trial % 48), 40 + 48 * (trial / 48), width, height,
                    1'b1, identity_model(longint'(trial % 7) * 9000, longint'(trial % 5) * 13000));
  endfunction

  task automatic test_collision();
    longint tiles[$];
    longint other[$];
    longint accepted;
    int first;
    int trial;
    axi_latency_min = 8;
    axi_latency_max = 24;
    for (int index = 0; index < 7; index++) begin
      program_reference(index, 2048, 1080, 1, 1, 34'(longint'(index + 1) <<< 20),
                        34'((longint'(index + 1) <<< 20) + (longint'(1) <<< 18)),
                        34'((longint'(index + 1) <<< 20) + (longint'(2) <<< 18)), 256, 128,
                        identity_model(0, 0));
    end
    trial = 0;

    // A request meets the retiring L2 entry of its tile: one AXI read per tile
    for (int offset = 0; offset < 40; offset++) begin
      top_job_t job;
      job = collision_job(0, trial, 8, 8);
      trial++;
      job_tiles(job, tiles);
      hold_tiles(tiles);
      push_job(job);
      wait_reads(tiles, 600);
      first = jobs_accepted;
      push_job(job);
      wait_accepted(first + 1, accepted);
      release_tiles(tiles, accepted + offset);
      wait_jobs_done(3000, $sformatf("retiring entry, offset %0d", offset));
      foreach (tiles[index]) begin
        if (reads_per_tile[tiles[index]] != 1) begin
          fail($sformatf("offset %0d: tile %h read %0d times by two jobs", offset, tiles[index], reads_per_tile[tiles[index]]));
        end
      end
      forget_holds(tiles);
    end

    // A lookup of the next window in one lane meets the fill of a shared tile
    for (int offset = 0; offset < 32; offset++) begin
      top_job_t job;
      job = collision_job(1, trial, offset % 2 == 0 ? 8 : 16, offset % 2 == 0 ? 16 : 8);
      trial++;
      job_tiles(job, tiles);
      hold_tiles(tiles);
      first = jobs_accepted;
      push_job(job);
      wait_accepted(first + 1, accepted);
      release_tiles(tiles, accepted + 6 + offset);
      wait_jobs_done(3000, $sformatf("lane fill meeting a lookup, offset %0d", offset));
      forget_holds(tiles);
    end

    // Hits on the victim's set in the cycles around the R beat that fills it
    for (int offset = 0; offset < 24; offset++) begin
      top_job_t job;
      for (int index = 0; index < 4; index++) push_job(collision_job(index, trial, 8, 8));
      wait_jobs_done(3000, "filling four ways");
      job = collision_job(4, trial, 8, 8);
      job_tiles(job, tiles);
      hold_tiles(tiles);
      push_job(job);
      wait_reads(tiles, 600);
      first = jobs_accepted;
      for (int index = 0; index < 4; index++) push_job(collision_job(index, trial, 8, 8));
      wait_accepted(first + 1, accepted);
      release_tiles(tiles, accepted + 2 * offset);
      wait_jobs_done(4000, $sformatf("hits around the R beat, offset %0d", 2 * offset));
      forget_holds(tiles);
      trial++;
    end

    // Five misses on one set: four pending ways and one uncached fill, released out of order
    for (int round = 0; round < 6; round++) begin
      tiles.delete();
      for (int index = 0; index < 5; index++) begin
        top_job_t job;
        job = collision_job(index, trial, 8, 8);
        job_tiles(job, other);
        foreach (other[tile]) tiles.push_back(other[tile]);
        push_job(job);
      end
      hold_tiles(tiles);
      wait_reads(tiles, 800);
      foreach (tiles[index]) release_cycle[tiles[index]] = cycle + random_range(0, 40);
      wait_jobs_done(4000, "five misses on one set");
      for (int index = 0; index < 5; index++) push_job(collision_job(index, trial, 8, 8));
      wait_jobs_done(4000, "five jobs again");
      forget_holds(tiles);
      trial++;
    end

    // Every L2 entry in use: reads held until no more are issued, then returned newest first
    tiles.delete();
    for (int index = 0; index < 20; index++) begin
      top_job_t job;
      job = collision_job(index % 7, trial, 16, 16);
      trial++;
      job_tiles(job, other);
      foreach (other[tile]) tiles.push_back(other[tile]);
      hold_tiles(other);
      push_job(job);
    end
    begin
      int last_total;
      int quiet;
      last_total = -1;
      quiet = 0;
      while (quiet < 300) begin
        @(posedge clk);
        if (reads_total == last_total) quiet++;
        else quiet = 0;
        last_total = reads_total;
      end
    end
    $display("entries full: %0d reads open", reads_in_flight);
    if (reads_in_flight <= 32) fail($sformatf("only %0d reads open with every tile held", reads_in_flight));
    if (reads_in_flight > 64) fail($sformatf("%0d reads open", reads_in_flight));
    for (int index = tiles.size() - 1; index >= 0; index--) begin
      release_cycle[tiles[index]] = cycle + (tiles.size() - 1 - index) / 4;
    end
    wait_jobs_done(20000, "held reads");
    forget_holds(tiles);
  endtask

  // MODEL CASES
  // The protocol model's L2 cases at their exact cycles, counted from the R handshake of
  // tile X in cycle 0 as the specification counts them. A lane's request is not visible at
  // the ports, so each trial first sends a probe job on another reference, where its tile
  // misses: the request enters R1 three cycles before the tile's AR handshake, which gives
  // the request's R1 cycle from the job's acceptance. The trial then repeats that job on X
  // and aims the R beat of X with the slave's release cycle.
  //
  // Every case job needs one tile, so its lane makes one lookup and sends one request. A lane
  // with misses in several banks sends them in a round-robin order over its banks that the
  // specification leaves free, so the request cycle of one tile of a larger job is not
  // repeatable from a probe on another lane.
  localparam int AddressAfterR1 = 3;     // R1, R2, R3, then ARVALID from its register
  localparam longint CaseRegion = 'h30_0000;

  int cases_reached = 0;
  int case_tiles = 0;

  // References 0 to 3 are one tile column at stride 1 during the cases. A block far below
  // the plane clamps its window to the column's last tile, which the case moves to a new
  // address for every job: tile n lies in row n / 16 at an address whose low four bits are
  // n mod 16, so each case tile has an L2 set of its own.
  task automatic place_case_tile(int reference_index, output top_job_t job, output longint tile);
    longint tiles[$];
    logic [33:0] base;
    int row;
    row = (case_tiles / 16) % 16;
    tile = CaseRegion + 16 * case_tiles + case_tiles % 16;
    case_tiles++;
    base = 34'(tile - row);
    apb_write(reference_register(reference_index, OffsetSize), {3'd0, 13'(4 * row + 4), 3'd0, 13'd8});
    apb_write(reference_register(reference_index, OffsetBase), {base[25:0], 6'd0});
    apb_write(reference_register(reference_index, OffsetBase + 4), {24'd0, base[33:26]});
    job = make_job(reference_index, 0, 0, 0, 8, 8, 1'b1,
                   identity_model(longint'(9000) <<< 16, longint'(9000) <<< 16));
    job_tiles(job, tiles);
    if (tiles.size() != 1 || tiles[0] != tile)
      fail($sformatf("case job on reference %0d needs %0d tiles, not tile %h alone", reference_index, tiles.size(), tile));
  endtask

  task automatic accept_one(top_job_t job, output longint accepted, output int tag);
    int first;
    first = jobs_accepted;
    push_job(job);
    tag = int'(job_queue[job_queue.size() - 1].tag);
    wait_accepted(first + 1, accepted);
    accepted = last_job_cycle;
  endtask

  // Cycles from a job's acceptance to the R1 cycle of its request, measured on a probe job
  // whose tile is new.
  task automatic request_delay(top_job_t job, output longint delay);
    longint tiles[$];
    longint accepted;
    int tag;
    job_tiles(job, tiles);
    hold_tiles(tiles);
    accept_one(job, accepted, tag);
    wait_reads(tiles, 600);
    if (address_cycles[tiles[0]].size() != 1) fail("probe job's tile not read once");
    delay = address_cycles[tiles[0]][0] - AddressAfterR1 - accepted;
    release_tiles(tiles, cycle + 2);
    wait_jobs_done(3000, "probe job");
    forget_holds(tiles);
  endtask

  // X's reads are held until its beat is aimed so that job B's request for X reaches R1 in
  // cycle offset of the beat. Job B runs on the next lane, after the probe's delay.
  task automatic aim_beat(top_job_t job_x, longint tiles_x[$], longint x_tile, top_job_t job_b,
                          longint delay, int offset, string label, output int tag_x, output int tag_b,
                          output longint beat_at);
    longint accepted;
    hold_tiles(tiles_x);
    push_job(job_x);
    tag_x = int'(job_queue[job_queue.size() - 1].tag);
    wait_reads(tiles_x, 600);
    wait_cycles(30);
    accept_one(job_b, accepted, tag_b);
    beat_at = accepted + delay - offset;
    release_cycle[x_tile] = beat_at - 1;
    wait_cycles(int'(beat_at - cycle) + 60);
    release_tiles(tiles_x, cycle + 2);
    wait_jobs_done(3000, label);
    forget_holds(tiles_x);
  endtask

  // Case 1, with case 6 in its error trials. Lane A's job allocates X's entry and its beat is
  // held, then lane B's copy requests X with its request in R1 in cycle offset.
  task automatic case_retiring_fill(int offset, bit error_beat);
    top_job_t job;
    top_job_t probe;
    longint tiles[$];
    longint x_tile;
    longint probe_tile;
    longint delay;
    longint beat_at;
    int flagged;
    int tag_a;
    int tag_b;
    string beat_kind;
    place_case_tile(1, probe, probe_tile);
    place_case_tile(0, job, x_tile);
    request_delay(probe, delay);
    tiles = '{x_tile};
    if (error_beat) error_responses[x_tile] = 1;
    flagged = windows_flagged;
    aim_beat(job, tiles, x_tile, job, delay, offset, $sformatf("case 1, R1 in cycle %0d", offset),
             tag_a, tag_b, beat_at);

    if (lane_of_tag[tag_a] == lane_of_tag[tag_b])
      fail($sformatf("case 1: both jobs ran on lane %0d", lane_of_tag[tag_a]));
    else if (!beat_cycle.exists(x_tile) || address_cycles[x_tile].size() == 0 || beat_cycle[x_tile] < beat_at)
      fail($sformatf("case 1: no beat of X at %0d", beat_at));
    else if (error_beat && offset >= 4) begin
      if (reads_per_tile[x_tile] != 2 || address_cycles[x_tile][1] != beat_at + offset + AddressAfterR1)
        fail($sformatf("case 1: error beat, request in R1 in cycle %0d: %0d reads of X, the second in cycle %0d",
                       offset, reads_per_tile[x_tile], address_cycles[x_tile][reads_per_tile[x_tile] - 1] - beat_at));
      else cases_reached++;
    end
    else begin
      // The first beat of X must be the one aimed at
      if (address_cycles[x_tile].size() != 1) fail($sformatf("case 1: R1 in cycle %0d, %0d reads of X", offset, reads_per_tile[x_tile]));
      else if (beat_cycle[x_tile] != beat_at) fail($sformatf("case 1: beat of X in cycle %0d, not %0d", beat_cycle[x_tile], beat_at));
      else cases_reached++;
    end
    if (error_beat && windows_flagged - flagged != (offset >= 4 ? 1 : 2))
      fail($sformatf("case 1: error beat, request in R1 in cycle %0d: %0d windows flagged", offset, windows_flagged - flagged));
    if (error_beat) beat_kind = "error";
    else beat_kind = "OKAY";
    $display("case 1: %s beat in cycle 0, lane B in R1 in cycle %0d: %0d reads of X%s, %0d windows flagged",
             beat_kind, offset, reads_per_tile[x_tile],
             reads_per_tile[x_tile] > 1 ? $sformatf(", the second AR in cycle %0d", address_cycles[x_tile][1] - beat_at) : "",
             windows_flagged - flagged);

    // A third request for X: a hit after an OKAY fill or the new read, a new read otherwise
    error_responses.delete(x_tile);
    push_job(job);
    wait_jobs_done(3000, "case 1, third request");
    if (reads_per_tile[x_tile] != (error_beat ? 2 : 1))
      fail($sformatf("case 1: X read %0d times after the third request", reads_per_tile[x_tile]));
    if (reads_per_tile[probe_tile] != 1) fail($sformatf("case 1: probe tile read %0d times", reads_per_tile[probe_tile]));
  endtask

  // Case 2. Lanes A and B request uncached X with their requests in R1 in consecutive
  // cycles. Two one-tile jobs pushed back to back go to two lanes. A first pair on two new
  // tiles gives lane A's delay and the distance of the two requests. The top takes the jobs
  // two cycles apart, so the R beat of a tile W, held for a third lane, is aimed at A's R1
  // cycle: the fill takes R1 and A's request enters one cycle later, right ahead of B's. A
  // second pair shows that as two AR handshakes one cycle apart, and the pair on X repeats it.
  task automatic push_pair(top_job_t job_a, top_job_t job_b, longint beat_tile, longint delay_a,
                           output longint beat_at, output int tag_a, output int tag_b);
    int first;
    longint accepted;
    first = jobs_accepted;
    push_job(job_a);
    tag_a = int'(job_queue[job_queue.size() - 1].tag);
    push_job(job_b);
    tag_b = int'(job_queue[job_queue.size() - 1].tag);
    wait_accepted(first + 1, accepted);
    accepted = outstanding[tag_a].accept_cycle;
    beat_at = accepted + delay_a - 2;
    if (beat_tile >= 0) begin
      if (beat_at - 1 <= cycle) fail("case 2: lane A's request comes too soon to aim W's beat at it");
      release_cycle[beat_tile] = beat_at - 1;
    end
  endtask

  // The job that holds W's entry for the third lane
  task automatic hold_beat_tile(top_job_t job_w, longint tile_w, output int tag_w);
    longint tiles[$];
    tiles = '{tile_w};
    hold_tiles(tiles);
    push_job(job_w);
    tag_w = int'(job_queue[job_queue.size() - 1].tag);
    wait_reads(tiles, 600);
    wait_cycles(30);
  endtask

  task automatic case_consecutive_misses();
    top_job_t job_a;
    top_job_t job_b;
    top_job_t job_w;
    top_job_t job;
    longint tiles[$];
    longint tile_a;
    longint tile_b;
    longint tile_w;
    longint x_tile;
    longint delay_a;
    longint distance;
    longint beat_at;
    longint unused;
    int tag_a;
    int tag_b;
    int tag_w;
    bit on_time;

    // Pair alone
    place_case_tile(1, job_a, tile_a);
    place_case_tile(2, job_b, tile_b);
    tiles = '{tile_a, tile_b};
    hold_tiles(tiles);
    push_pair(job_a, job_b, -1, 0, unused, tag_a, tag_b);
    wait_reads(tiles, 600);
    delay_a = address_cycles[tile_a][0] - AddressAfterR1 - outstanding[tag_a].accept_cycle;
    distance = address_cycles[tile_b][0] - address_cycles[tile_a][0];
    release_tiles(tiles, cycle + 2);
    wait_jobs_done(3000, "case 2, first pair");
    forget_holds(tiles);
    $display("case 2: pair alone on lanes %0d and %0d, ARs %0d cycles apart", lane_of_tag[tag_a], lane_of_tag[tag_b], distance);
    if (lane_of_tag[tag_a] == lane_of_tag[tag_b] || distance != 2) begin
      fail($sformatf("case 2: the two lanes' requests reach R1 %0d cycles apart, not 2", distance));
      return;
    end

    // Pair behind W's beat
    place_case_tile(3, job_w, tile_w);
    place_case_tile(1, job_a, tile_a);
    place_case_tile(2, job_b, tile_b);
    hold_beat_tile(job_w, tile_w, tag_w);
    tiles = '{tile_a, tile_b};
    hold_tiles(tiles);
    push_pair(job_a, job_b, tile_w, delay_a, beat_at, tag_a, tag_b);
    wait_reads(tiles, 600);
    distance = address_cycles[tile_b][0] - address_cycles[tile_a][0];
    on_time = beat_cycle.exists(tile_w) && beat_cycle[tile_w] == beat_at
              && address_cycles[tile_a][0] == beat_at + 3 + AddressAfterR1;
    release_tiles(tiles, cycle + 2);
    wait_jobs_done(3000, "case 2, pair behind W");
    forget_holds(tiles);
    tiles = '{tile_w};
    forget_holds(tiles);
    $display("case 2: W's beat in cycle 0, ARs of the pair in cycles %0d and %0d", address_cycles[tile_a][0] - beat_at,
             address_cycles[tile_b][0] - beat_at);
    if (lane_of_tag[tag_w] == lane_of_tag[tag_a] || lane_of_tag[tag_w] == lane_of_tag[tag_b]) fail("case 2: W shares a lane with the pair");
    if (!on_time || distance != 1) begin
      fail($sformatf("case 2: behind W's beat the requests reach R1 %0d cycles apart, A's AR in cycle %0d", distance,
                     address_cycles[tile_a][0] - beat_at));
      return;
    end

    // Pair on X
    place_case_tile(3, job_w, tile_w);
    place_case_tile(0, job, x_tile);
    hold_beat_tile(job_w, tile_w, tag_w);
    tiles = '{x_tile};
    hold_tiles(tiles);
    push_pair(job, job, tile_w, delay_a, beat_at, tag_a, tag_b);
    wait_reads(tiles, 600);
    wait_cycles(40);
    release_tiles(tiles, cycle + 2);
    wait_jobs_done(3000, "case 2");
    forget_holds(tiles);
    tiles = '{tile_w};
    forget_holds(tiles);
    $display("case 2: X requested by lanes %0d and %0d in consecutive cycles, %0d reads of X", lane_of_tag[tag_a],
             lane_of_tag[tag_b], reads_per_tile[x_tile]);
    if (lane_of_tag[tag_a] == lane_of_tag[tag_b] || lane_of_tag[tag_w] == lane_of_tag[tag_a] || lane_of_tag[tag_w] == lane_of_tag[tag_b])
      fail("case 2: W and the jobs on X did not run on three lanes");
    else if (!beat_cycle.exists(tile_w) || beat_cycle[tile_w] != beat_at) fail("case 2: W's beat off its cycle");
    else if (address_cycles[x_tile][0] != beat_at + 3 + AddressAfterR1)
      fail($sformatf("case 2: lane A's AR of X in cycle %0d of W's beat, not %0d", address_cycles[x_tile][0] - beat_at, 3 + AddressAfterR1));
    else if (reads_per_tile[x_tile] != 1) fail($sformatf("case 2: %0d reads of X", reads_per_tile[x_tile]));
    else cases_reached++;
  endtask

  // Case 3. X and U are each the first tile of a set that no earlier tile used, so both take
  // way 0. U's job first runs as the probe, which caches U in the L2 and gives the cycle of its
  // request. Its copy then runs on the next lane, where U misses the L1 and hits the L2 with
  // its request in R1 in cycle offset of X's R beat, and reads way 0 when offset is 3 in the
  // cycle after X's fill wrote it.
  function automatic bit set_used(longint tile);
    foreach (reads_per_tile[other]) if (l2_set_of(other) == l2_set_of(tile)) return 1'b1;
    return 1'b0;
  endfunction

  task automatic case_hit_behind_fill(int offset);
    top_job_t job_u;
    top_job_t job_x;
    longint tiles_x[$];
    longint u_tile;
    longint x_tile;
    longint delay;
    longint beat_at;
    int tag_u;
    int tag_x;
    place_case_tile(3, job_u, u_tile);
    place_case_tile(0, job_x, x_tile);
    if (set_used(u_tile) || set_used(x_tile)) fail("case 3: the set of X or U was used before");
    request_delay(job_u, delay);
    tiles_x = '{x_tile};
    aim_beat(job_x, tiles_x, x_tile, job_u, delay, offset, $sformatf("case 3, U in R1 in cycle %0d", offset),
             tag_x, tag_u, beat_at);

    if (lane_of_tag[tag_u] == lane_of_tag[tag_x])
      fail($sformatf("case 3: both jobs ran on lane %0d", lane_of_tag[tag_u]));
    else if (!beat_cycle.exists(x_tile) || beat_cycle[x_tile] != beat_at)
      fail($sformatf("case 3: beat of X in cycle %0d, not %0d", beat_cycle.exists(x_tile) ? beat_cycle[x_tile] : -1, beat_at));
    else if (reads_per_tile[x_tile] != 1 || reads_per_tile[u_tile] != 1)
      fail($sformatf("case 3: U in R1 in cycle %0d: %0d reads of X, %0d of U", offset, reads_per_tile[x_tile], reads_per_tile[u_tile]));
    else cases_reached++;
    $display("case 3: OKAY beat of X in cycle 0, U in R1 in cycle %0d, sets %0d and %0d, %0d reads of U", offset,
             l2_set_of(x_tile), l2_set_of(u_tile), reads_per_tile[u_tile]);
  endtask

  // Case 5. Jobs whose reads are all held fill every L2 entry while more lane requests wait
  // at the ports. One beat then frees one entry and exactly one waiting request reads, its AR
  // AdmissionDelay cycles after the beat; two beats in consecutive cycles admit two, one cycle
  // apart. Admission that missed the allocating miss in R3 would admit a second request
  // into the one free entry.
  localparam int AdmissionDelay = 9;     // entry freed in R3 at 4, request in R1 at 6

  // AR cycles after cycle from, counted from it, in order
  function automatic string reads_after(longint from, longint to);
    longint found[$];
    string text;
    foreach (address_cycles[tile]) begin
      foreach (address_cycles[tile][index]) begin
        if (address_cycles[tile][index] > from && address_cycles[tile][index] <= to) found.push_back(address_cycles[tile][index] - from);
      end
    end
    found.sort();
    text = "";
    foreach (found[index]) text = {text, $sformatf(" %0d", found[index])};
    return text;
  endfunction

  task automatic case_admission();
    longint tiles[$];
    longint other[$];
    longint released[$];
    longint beat_at;
    string reads;
    string expected;
    bit on_time;
    int quiet;
    int last_total;
    tiles.delete();
    for (int index = 0; index < 6; index++) begin
      top_job_t job;
      job = make_job(5 + index % 2, 0, 40 + 48 * index, 900, 16, 16, 1'b1, identity_model(0, 0));
      job_tiles(job, other);
      foreach (other[tile]) tiles.push_back(other[tile]);
      hold_tiles(other);
      push_job(job);
    end
    last_total = -1;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (reads_total == last_total) quiet++;
      else quiet = 0;
      last_total = reads_total;
    end
    if (reads_in_flight != 64) fail($sformatf("case 5: %0d reads open, not 64", reads_in_flight));

    // One entry freed, then two in consecutive cycles
    for (int freed = 1; freed <= 2; freed++) begin
      beat_at = cycle + 10;
      released.delete();
      foreach (tiles[index]) begin
        if (released.size() < freed && reads_per_tile.exists(tiles[index]) && !beat_cycle.exists(tiles[index])) begin
          release_cycle[tiles[index]] = beat_at - 1 + released.size();
          released.push_back(tiles[index]);
        end
      end
      wait_cycles(AdmissionDelay + 40);
      reads = reads_after(beat_at, beat_at + AdmissionDelay + 30);
      expected = freed == 1 ? $sformatf(" %0d", AdmissionDelay) : $sformatf(" %0d %0d", AdmissionDelay, AdmissionDelay + 1);
      $display("case 5: %0d entries freed from cycle 0, ARs in cycles%s", freed, reads);
      on_time = released.size() == freed;
      foreach (released[index]) begin
        if (!beat_cycle.exists(released[index]) || beat_cycle[released[index]] != beat_at + index) on_time = 1'b0;
      end
      if (!on_time) fail($sformatf("case 5: %0d beats not in cycles 0 to %0d", freed, freed - 1));
      else if (reads != expected)
        fail($sformatf("case 5: %0d entries freed, ARs in cycles%s, expected%s", freed, reads, expected));
      else cases_reached++;
    end
    foreach (tiles[index]) release_cycle[tiles[index]] = cycle + (tiles.size() - 1 - index) / 4;
    wait_jobs_done(20000, "case 5");
    forget_holds(tiles);
  endtask

  // A hit while an entry of the same tile at other coordinates is live (the pipeline model's
  // 23-step trace). Reference 2 puts X at column 1 of its row and reference 3 at column 0.
  // Lane B's request at column 1 allocates E_B and its read is held. Lane A's at column 0
  // takes E_A and a read of its own, which returns, so X is valid in a way. A third lane's
  // request at column 1 then hits that way while E_B is live, merges into no entry and gets
  // its one fill from the hit, so its job finishes while B's read is still held.
  localparam int HitBesideRow = 5;

  function automatic void check_case_tile(top_job_t job, longint tile, int column, int row, string what);
    longint tiles[$];
    tile_rectangle_t rectangle;
    job_tiles(job, tiles);
    rectangle = tile_rectangle(top_lane_job(job, shadow_reference(int'(job.ref_index), 1'b0)), 0, 0);
    if (tiles.size() != 1 || tiles[0] != tile || rectangle.tx0 != column || rectangle.ty0 != row)
      fail($sformatf("%s: the job reads %0d tiles, not tile %h alone at column %0d, row %0d", what, tiles.size(), tile,
                     column, row));
  endfunction

  task automatic wait_job_done(int tag, int limit, output bit done);
    longint start;
    start = cycle;
    while (outstanding.exists(tag) && cycle - start < limit) @(posedge clk);
    done = !outstanding.exists(tag);
  endtask

  task automatic case_hit_beside_live_entry();
    top_job_t job_column1;
    top_job_t job_column0;
    longint tiles[$];
    longint x_tile;
    longint accepted;
    int tag_b;
    int tag_a;
    int tag_c;
    bit done;
    x_tile = CaseRegion + 'h8000 + 16 * HitBesideRow + 3;
    if (set_used(x_tile)) fail("hit beside a live entry: the set of X was used before");
    program_reference(2, 16, 4 * HitBesideRow + 4, 1, 1, 34'(x_tile - 1 - 2 * HitBesideRow), 34'(x_tile + 'h1000),
                      34'(x_tile + 'h2000), 2, 1, identity_model(0, 0));
    program_reference(3, 8, 4 * HitBesideRow + 4, 1, 1, 34'(x_tile - HitBesideRow), 34'(x_tile + 'h3000),
                      34'(x_tile + 'h4000), 1, 1, identity_model(0, 0));
    job_column1 = make_job(2, 0, 0, 0, 8, 8, 1'b1, identity_model(longint'(9000) <<< 16, longint'(9000) <<< 16));
    job_column0 = make_job(3, 0, 0, 0, 8, 8, 1'b1, identity_model(longint'(9000) <<< 16, longint'(9000) <<< 16));
    check_case_tile(job_column1, x_tile, 1, HitBesideRow, "hit beside a live entry");
    check_case_tile(job_column0, x_tile, 0, HitBesideRow, "hit beside a live entry");
    tiles = '{x_tile};
    hold_tiles(tiles);
    accept_one(job_column1, accepted, tag_b);
    wait_reads(tiles, 600);
    release_free[x_tile] = 1'b1;
    accept_one(job_column0, accepted, tag_a);
    wait_job_done(tag_a, 2000, done);
    if (!done || reads_per_tile[x_tile] != 2 || !beat_cycle.exists(x_tile))
      fail($sformatf("hit beside a live entry: lane A's job done %0d, %0d reads of X", done, reads_per_tile[x_tile]));
    wait_cycles(10);
    accept_one(job_column1, accepted, tag_c);
    wait_job_done(tag_c, 2000, done);
    if (!done) fail("hit beside a live entry: the third lane's job waits for lane B's held read");
    else if (reads_per_tile[x_tile] != 2 || !outstanding.exists(tag_b))
      fail($sformatf("hit beside a live entry: %0d reads of X, lane B's job open %0d", reads_per_tile[x_tile],
                     outstanding.exists(tag_b)));
    release_tiles(tiles, cycle + 2);
    wait_jobs_done(3000, "hit beside a live entry");
    forget_holds(tiles);
    if (reads_per_tile[x_tile] != 2) fail($sformatf("hit beside a live entry: %0d reads of X in all", reads_per_tile[x_tile]));
    else if (lane_of_tag[tag_c] == lane_of_tag[tag_b] || lane_of_tag[tag_a] == lane_of_tag[tag_b])
      fail($sformatf("hit beside a live entry: jobs on lanes %0d, %0d and %0d", lane_of_tag[tag_b],
                     lane_of_tag[tag_a], lane_of_tag[tag_c]));
    else if (done) cases_reached++;
    $display("hit beside a live entry: lanes %0d (column 1, read held), %0d (column 0) and %0d (column 1, hit), 2 reads of X",
             lane_of_tag[tag_b], lane_of_tag[tag_a], lane_of_tag[tag_c]);
  endtask

  // Lanes alike. The four lanes are one partition behind the same wiring, so a job on tiles
  // that every lane's L1 holds takes the same cycles from its acceptance to its last beat on
  // each lane. A 3x5-tile window looks up every bank of every lane. A first pass caches its
  // tiles in each lane, one job at a time.
  task automatic lanes_alike();
    top_job_t job;
    longint accepted;
    longint latency[4];
    int tag;
    bit done;
    string text;
    job = make_job(4, 0, 8 * 50 + 5, 4 * 50 + 1, 8, 8, 1'b1, identity_model(0, 0));
    window_stall_percent = '{0, 0, 0, 0};
    for (int pass = 0; pass < 2; pass++) begin
      for (int copy = 0; copy < 4; copy++) begin
        accept_one(job, accepted, tag);
        wait_job_done(tag, 3000, done);
        if (!done) fail("lanes alike: a job did not finish");
        latency[lane_of_tag[tag]] = window_done_cycle[lane_of_tag[tag]][window_done_cycle[lane_of_tag[tag]].size() - 1] - accepted;
      end
    end
    text = "";
    for (int lane = 0; lane < 4; lane++) text = {text, $sformatf(" %0d", latency[lane])};
    $display("lanes alike: cycles from acceptance to the last beat on L1 hits, lanes 0 to 3:%s", text);
    for (int lane = 1; lane < 4; lane++) begin
      if (latency[lane] != latency[0]) fail($sformatf("lanes alike: lanes 0 to 3 take%s cycles", text));
    end
  endtask

  // Request turns. A lane's banks send their misses round robin, so with a cold 3x5-tile
  // window, whose banks all miss from the same cycle on, no bank sends a second request
  // before every bank that still has one to send has sent one. With only that lane asking,
  // the L2 reads the tiles in the lane's order. Each lane in turn gets a window of new tiles.
  task automatic request_turns();
    top_job_t jobs[4];
    int tags[4];
    longint accepted;
    bit done;
    // One lane at a time, then all four at once, so that each lane's requests wait at the L2
    for (int round = 0; round < 2; round++) begin
      for (int copy = 0; copy < 4; copy++) begin
        jobs[copy] = make_job(4, 0, 8 * (100 + 8 * copy) + 5, 4 * (150 + 20 * round) + 1, 8, 8, 1'b1, identity_model(0, 0));
        if (round == 0) begin
          accept_one(jobs[copy], accepted, tags[copy]);
          wait_job_done(tags[copy], 3000, done);
          if (!done) fail("request turns: a job did not finish");
        end else begin
          push_job(jobs[copy]);
          tags[copy] = int'(job_queue[job_queue.size() - 1].tag);
        end
      end
      wait_jobs_done(5000, "request turns");
      for (int copy = 0; copy < 4; copy++) check_turns(jobs[copy], tags[copy], round);
    end
  endtask

  task automatic check_turns(top_job_t job, int tag, int round);
    lane_job_t lane_job;
    tile_rectangle_t rectangle;
    longint cycles[$];
    int banks[$];
    int position;
    string text;
    lane_job = top_lane_job(job, shadow_reference(int'(job.ref_index), 1'b0));
    rectangle = tile_rectangle(lane_job, 0, 0);
    for (int ty = rectangle.ty0; ty <= rectangle.ty1; ty++) begin
      for (int tx = rectangle.tx0; tx <= rectangle.tx1; tx++) begin
        longint tile;
        tile = longint'(tile_address(lane_job, tx, ty));
        if (!address_cycles.exists(tile) || address_cycles[tile].size() != 1) begin
          fail($sformatf("request turns: tile %h not read exactly once", tile));
          continue;
        end
        position = 0;
        while (position < cycles.size() && cycles[position] < address_cycles[tile][0]) position++;
        cycles.insert(position, address_cycles[tile][0]);
        banks.insert(position, l1_bank(tx, ty, 4));
      end
    end
    text = "";
    foreach (banks[index]) text = {text, $sformatf(" %0d", banks[index])};
    $display("request turns, %s: lane %0d reads its banks'%s tiles in that order", round == 0 ? "alone" : "four lanes",
             lane_of_tag[tag], text);
    if (banks.size() != 15) fail($sformatf("request turns: the window covers %0d tiles, not 15", banks.size()));
    if (!turns_kept(banks)) fail($sformatf("request turns: lane %0d's banks out of turn:%s", lane_of_tag[tag], text));
  endtask

  // No bank sends twice before each bank that sends later has sent once
  function automatic bit turns_kept(int banks[$]);
    bit between[4];
    for (int first = 0; first < banks.size(); first++) begin
      foreach (between[other]) between[other] = 1'b0;
      for (int second = first + 1; second < banks.size(); second++) begin
        if (banks[second] == banks[first]) begin
          for (int later = second + 1; later < banks.size(); later++) begin
            if (banks[later] != banks[first] && !between[banks[later]]) return 1'b0;
          end
          break;
        end
        between[banks[second]] = 1'b1;
      end
    end
    return 1'b1;
  endfunction

  // Tag rows of one L1 bank. Tiles A (column 1, row 2) and B (column 0, row 3) fall in bank 3
  // of every lane, on lines that differ in ty[0] alone, and B lies 41h tiles above A. Tile C,
  // 40h above A, at A's column and row on another plane, shares A's line and its low six
  // address bits but not its tag. Each tile is read in every lane in turn, and C must come
  // back with its own samples.
  task automatic tag_rows();
    longint a_tile;
    longint b_tile;
    longint c_tile;
    top_job_t job_a;
    top_job_t job_b;
    top_job_t job_c;
    a_tile = CaseRegion + 'h9000;
    b_tile = a_tile + 'h41;
    c_tile = a_tile + 'h40;
    program_reference(1, 16, 12, 1, 1, 34'(a_tile - 5), 34'(a_tile + 'h1000), 34'(a_tile + 'h2000), 2, 1, identity_model(0, 0));
    program_reference(2, 8, 16, 1, 1, 34'(b_tile - 3), 34'(b_tile + 'h1000), 34'(b_tile + 'h2000), 1, 1, identity_model(0, 0));
    program_reference(3, 16, 12, 1, 1, 34'(c_tile - 5), 34'(c_tile + 'h1000), 34'(c_tile + 'h2000), 2, 1, identity_model(0, 0));
    job_a = make_job(1, 0, 0, 0, 8, 8, 1'b1, identity_model(longint'(9000) <<< 16, longint'(9000) <<< 16));
    job_b = make_job(2, 0, 0, 0, 8, 8, 1'b1, identity_model(longint'(9000) <<< 16, longint'(9000) <<< 16));
    job_c = make_job(3, 0, 0, 0, 8, 8, 1'b1, identity_model(longint'(9000) <<< 16, longint'(9000) <<< 16));
    check_case_tile(job_a, a_tile, 1, 2, "tag rows, tile A");
    check_case_tile(job_b, b_tile, 0, 3, "tag rows, tile B");
    check_case_tile(job_c, c_tile, 1, 2, "tag rows, tile C");
    for (int copy = 0; copy < 4; copy++) push_job(job_a);
    wait_jobs_done(3000, "tag rows, tile A");
    for (int copy = 0; copy < 4; copy++) push_job(job_b);
    wait_jobs_done(3000, "tag rows, tile B");
    for (int copy = 0; copy < 4; copy++) push_job(job_c);
    wait_jobs_done(3000, "tag rows, tile C");
    $display("tag rows: tiles %h, %h and %h read in every lane", a_tile, b_tile, c_tile);
  endtask

  task automatic test_cases();
    int trials;
    axi_latency_min = 20;
    axi_latency_max = 20;
    // References 0 to 3 one tile column wide, for the one-tile case jobs
    for (int index = 0; index < 7; index++) begin
      bit column;
      column = index < 4;
      program_reference(index, column ? 8 : 2048, 1080, 1, 1, 34'(longint'(index + 1) <<< 20),
                        34'((longint'(index + 1) <<< 20) + (longint'(1) <<< 18)),
                        34'((longint'(index + 1) <<< 20) + (longint'(2) <<< 18)), column ? 1 : 256,
                        column ? 1 : 128, identity_model(0, 0));
    end
    trials = 0;
    for (int error_beat = 0; error_beat < 2; error_beat++) begin
      for (int offset = -1; offset <= 5; offset++) begin
        case_retiring_fill(offset, 1'(error_beat));
        trials++;
      end
    end
    case_consecutive_misses();
    trials++;
    for (int offset = 1; offset <= 5; offset++) begin
      case_hit_behind_fill(offset);
      trials++;
    end
    case_admission();
    trials += 2;
    case_hit_beside_live_entry();
    trials++;
    lanes_alike();
    request_turns();
    tag_rows();
    $display("model cases reached: %0d of %0d", cases_reached, trials);
    if (cases_reached != trials) fail("a model case was not reached");
  endtask

  // AXI ERRORS
  task automatic error_address_expect(longint tile, string what);
    logic [39:0] address;
    address = 40'(tile) << 6;
    apb_expect(RegisterErrorLow, address[31:0], {what, " ERR_ADDR_LO"});
    apb_expect(RegisterErrorHigh, {24'd0, address[39:32]}, {what, " ERR_ADDR_HI"});
  endtask

  task automatic clear_axi_error();
    logic [31:0] status;
    apb_write(RegisterStatus, 32'd0);
    apb_read(RegisterStatus, status);
    if (!status[StatusAxiError]) fail("writing 0 to STATUS cleared AXI_ERROR");
    apb_write(RegisterStatus, 32'd1 << StatusAxiError);
    apb_read(RegisterStatus, status);
    if (status[StatusAxiError]) fail("writing 1 to STATUS.AXI_ERROR did not clear it");
  endtask

  function automatic void first_window_tiles(top_job_t job, ref longint tiles[$]);
    lane_job_t lane_job;
    tile_list_t list;
    lane_job = top_lane_job(job, shadow_reference(int'(job.ref_index), 1'b0));
    list = window_tiles(lane_job, 0, 0);
    tiles.delete();
    for (int tile = 0; tile < list.count; tile++) tiles.push_back(longint'(list.tile[tile]));
  endfunction

  task automatic test_errors();
    top_job_t job;
    longint tiles[$];
    longint error_tile;
    int flagged;
    int reads;
    logic [31:0] status;
    axi_latency_min = 20;
    axi_latency_max = 80;
    window_stall_percent = '{15, 15, 15, 15};
    standard_references();

    // One error beat on a tile of the first window, held until that window waits for it,
    // then jobs on the same tile read it again
    job = block_job(0, 0, 256, 128, 16, 16, 1'b1, 400, 2);
    first_window_tiles(job, tiles);
    error_tile = tiles[tiles.size() / 2];
    error_responses[error_tile] = 1;
    tiles.delete();
    tiles.push_back(error_tile);
    hold_tiles(tiles);
    flagged = windows_flagged;
    push_job(job);
    wait_reads(tiles, 2000);
    wait_cycles(100);
    release_tiles(tiles, cycle);
    wait_jobs_done(5000, "job with an error beat");
    forget_holds(tiles);
    if (windows_flagged == flagged) fail("no window flagged ERROR after an error beat");
    apb_read(RegisterStatus, status);
    if (!status[StatusAxiError]) fail("STATUS.AXI_ERROR clear after an error beat");
    error_address_expect(error_tile, "first error");
    // The error beat was the only read so far; the tile must be read again, by this job's
    // later windows or by the next jobs.
    flagged = windows_flagged;
    for (int copy = 0; copy < 4; copy++) push_job(job);
    wait_jobs_done(8000, "jobs after the error");
    if (windows_flagged != flagged) fail("a later job on the failed tile was flagged ERROR");
    if (reads_per_tile[error_tile] < 2) fail("the failed tile was not read again");

    // W1C, and ERR_ADDR keeps the first failing address until cleared
    clear_axi_error();
    begin
      longint first_tile;
      longint second_tile;
      job = block_job(1, 0, 512, 256, 16, 8, 1'b1, 400, 2);
      job_tiles(job, tiles);
      first_tile = tiles[0];
      error_responses[first_tile] = 1;
      push_job(job);
      wait_jobs_done(5000, "first of two errors");
      job = block_job(2, 1, 300, 200, 8, 8, 1'b1, 400, 2);
      job_tiles(job, tiles);
      second_tile = tiles[tiles.size() - 1];
      error_responses[second_tile] = 1;
      push_job(job);
      wait_jobs_done(5000, "second of two errors");
      error_address_expect(first_tile, "two errors");
      clear_axi_error();
      job = block_job(3, 2, 100, 100, 8, 8, 1'b1, 400, 2);
      job_tiles(job, tiles);
      error_responses[tiles[0]] = 1;
      push_job(job);
      wait_jobs_done(5000, "error after clearing");
      error_address_expect(tiles[0], "error after clearing");
    end

    // A tile that fails on every read is never cached
    job = block_job(4, 0, 700, 300, 16, 16, 1'b1, 400, 2);
    job_tiles(job, tiles);
    error_tile = tiles[1];
    error_responses[error_tile] = -1;
    reads = reads_per_tile.exists(error_tile) ? reads_per_tile[error_tile] : 0;
    for (int copy = 0; copy < 3; copy++) begin
      flagged = windows_flagged;
      push_job(job);
      wait_jobs_done(5000, "job on a failing tile");
      if (windows_flagged == flagged) fail("job on a failing tile not flagged");
    end
    if (reads_per_tile[error_tile] - reads < 3) fail("a failing tile was read fewer times than jobs used it");
    error_responses.delete(error_tile);

    // Four lanes waiting for one tile when its error beat comes
    job = block_job(5, 0, 900, 500, 16, 16, 1'b1, 400, 2);
    job_tiles(job, tiles);
    error_responses[tiles[2]] = 1;
    hold_tiles(tiles);
    flagged = windows_flagged;
    for (int copy = 0; copy < 4; copy++) push_job(job);
    wait_reads(tiles, 2000);
    wait_cycles(200);
    release_tiles(tiles, cycle);
    wait_jobs_done(8000, "four jobs waiting for an error beat");
    $display("four jobs waiting for an error beat: %0d windows flagged", windows_flagged - flagged);
    if (windows_flagged == flagged) fail("no window flagged with four jobs waiting for an error beat");
    forget_holds(tiles);

    // Every tile of a 3x5-tile window fails once while all four lanes wait for it, so every
    // bank of every lane takes error fills. The window then runs again in each lane, one job
    // at a time, and must read every tile anew, with its samples and no ERROR.
    job = make_job(6, 0, 8 * 200 + 5, 4 * 200 + 1, 8, 8, 1'b1, identity_model(0, 0));
    job_tiles(job, tiles);
    if (tiles.size() != 15) fail($sformatf("the window of error fills covers %0d tiles, not 15", tiles.size()));
    foreach (tiles[index]) begin
      if (reads_per_tile.exists(tiles[index])) fail("a tile of the window of error fills was read before");
      error_responses[tiles[index]] = 1;
    end
    hold_tiles(tiles);
    flagged = windows_flagged;
    for (int copy = 0; copy < 4; copy++) push_job(job);
    wait_reads(tiles, 2000);
    wait_cycles(200);
    release_tiles(tiles, cycle);
    wait_jobs_done(8000, "four lanes on a window of error fills");
    forget_holds(tiles);
    if (windows_flagged - flagged != 4) fail($sformatf("%0d of 4 windows flagged with every tile failing", windows_flagged - flagged));
    flagged = windows_flagged;
    for (int copy = 0; copy < 4; copy++) begin
      push_job(job);
      wait_jobs_done(3000, "the window after its error fills");
    end
    if (windows_flagged != flagged) fail("a window flagged ERROR after its tiles' error fills");
    foreach (tiles[index]) begin
      if (reads_per_tile[tiles[index]] < 2) fail($sformatf("tile %h not read again after its error fill", tiles[index]));
    end

    // Errors among random traffic with stalls
    arready_stall_percent = 20;
    rvalid_stall_percent = 20;
    for (int round = 0; round < 12; round++) begin
      int reference_index;
      int plane;
      int x;
      int y;
      reference_index = random_range(0, 6);
      plane = random_range(0, 2);
      x = 8 * random_range(0, 100);
      y = 8 * random_range(0, 60);
      job = block_job(reference_index, plane, x, y, 16, 16, 1'b1, 800, 4);
      job_tiles(job, tiles);
      if (tiles.size() != 0) error_responses[tiles[random_range(0, tiles.size() - 1)]] = 1;
      push_job(job);
    end
    wait_jobs_done(20000, "errors in traffic");
    window_stall_percent = '{0, 0, 0, 0};
  endtask

  // INVALIDATE
  function automatic bit reference_in_flight(int reference_index);
    foreach (outstanding[tag]) if (int'(outstanding[tag].job.ref_index) == reference_index) return 1'b1;
    foreach (job_queue[index]) if (int'(job_queue[index].ref_index) == reference_index) return 1'b1;
    if (job_valid && int'(job_data[10:8]) == reference_index) return 1'b1;
    return 1'b0;
  endfunction

  bit stream_running = 1'b0;

  // Keeps the queue full with rows on references 0 to last until stream_running falls.
  task automatic job_stream(int last);
    while (stream_running) begin
      if (job_queue.size() < 4) begin
        int reference_index;
        int plane;
        int width;
        int height;
        reference_index = random_range(0, last, StreamJobs);
        plane = 0;
        if (!chance(70, StreamJobs)) plane = random_range(1, 2, StreamJobs);
        width = pick_size(StreamJobs);
        height = pick_size(StreamJobs);
        push_block_row(reference_index, plane, 4, width, height, 50, 1000, 6, StreamJobs);
      end
      @(posedge clk);
    end
  endtask

  // CTRL.INVALIDATE; DRAINING reads 1 and no job is taken until the unit reopens.
  task automatic invalidate(bit expect_draining);
    longint handshakes;
    longint start;
    logic [31:0] status;
    apb_write(RegisterControl, 32'd1);
    cache_epoch++;
    @(posedge clk);
    handshakes = job_handshakes;
    if (expect_draining && job_ready) fail("job_ready open at the PREADY of CTRL.INVALIDATE");
    apb_read(RegisterStatus, status);
    if (expect_draining) begin
      if (!status[StatusDraining]) fail("STATUS.DRAINING reads 0 during a drain");
      if (job_handshakes != handshakes) fail("a job was accepted during the drain");
    end
    start = cycle;
    while (status[StatusDraining] && cycle - start < 60000) apb_read(RegisterStatus, status);
    if (status[StatusDraining]) fail("drain not finished");
    $display("invalidate: drained in %0d cycles", cycle - start);
  endtask

  task automatic test_invalidate();
    top_job_t fixed_jobs[2];
    axi_latency_min = 100;
    axi_latency_max = 200;
    standard_references();
    fixed_jobs[0] = block_job(6, 0, 512, 256, 16, 16, 1'b1, 300, 2);
    fixed_jobs[1] = block_job(6, 1, 300, 100, 16, 16, 1'b1, 300, 2);

    // Quiet: the lines of reference 6 sit in every L1 and the L2 when its memory changes
    for (int round = 0; round < 2; round++) begin
      for (int copy = 0; copy < 4; copy++) begin
        push_job(fixed_jobs[0]);
        push_job(fixed_jobs[1]);
      end
      wait_jobs_done(20000, "reference 6 jobs");
      bump_generation(6);
      invalidate(1'b0);
    end

    // Under a full job stream on references 0 to 5
    stream_running = 1'b1;
    fork
      job_stream(5);
    join_none
    for (int round = 0; round < 3; round++) begin
      for (int copy = 0; copy < 4; copy++) begin
        push_job(fixed_jobs[0]);
        push_job(fixed_jobs[1]);
      end
      wait_cycles(500);
      while (reference_in_flight(6)) @(posedge clk);
      bump_generation(6);
      invalidate(1'b1);
    end
    for (int copy = 0; copy < 4; copy++) push_job(fixed_jobs[copy % 2]);
    stream_running = 1'b0;
    wait_jobs_done(60000, "stream after invalidates");

    // Twice in a row while idle
    bump_generation(6);
    invalidate(1'b0);
    invalidate(1'b0);
    for (int copy = 0; copy < 4; copy++) push_job(fixed_jobs[copy % 2]);
    wait_jobs_done(20000, "after two invalidates");
  endtask

  // CORE RESET
  // Two registers are enough for local jobs on reference 0, with its planes at address 0.
  task automatic quick_reference();
    apb_write(reference_register(0, OffsetSize), {3'd0, 13'd1080, 3'd0, 13'd1920});
    apb_write(reference_register(0, OffsetStride), {4'd0, 12'd120, 4'd0, 12'd240});
  endtask

  task automatic push_quick_jobs(int count);
    for (int index = 0; index < count; index++) begin
      int x;
      int y;
      x = 8 * random_range(0, 200);
      y = 8 * random_range(0, 120);
      push_job(block_job(0, 0, x, y, 16, 16, 1'b1, 800, 5));
    end
  endtask

  // The memory of reference 0 changes once the reset is low, so no window checked before it
  // sees the new data, and every job after it must miss in both caches.
  task automatic change_memory_in_reset();
    #0.01;
    for (longint region = 0; region < 4; region++) begin
      if (generation_of_region.exists(region)) generation_of_region[region]++;
      else generation_of_region[region] = 1;
    end
  endtask

  int reads_ok = 0;
  int reads_refused = 0;
  int writes_ok = 0;
  int writes_refused = 0;

  // An access in the first pclk cycle after release: refused or carried out, never both.
  task automatic first_access_after_reset();
    logic [31:0] data;
    bit slverr;
    bit completed;
    apb_access(1'b0, RegisterId, '0, data, slverr, completed);
    if (!completed) fail("first APB access after the reset did not complete");
    else if (!slverr && data != IdValue) fail($sformatf("first read after the reset gives %h", data));
  endtask

  task automatic test_reset_core();
    axi_latency_min = 5;
    axi_latency_max = 40;

    // The reset in each cycle of job, AXI and window transfers under stalls
    for (int offset = 0; offset < 12; offset++) begin
      int received;
      quick_reference();
      window_stall_percent = '{50, 50, 50, 50};
      arready_stall_percent = 50;
      rvalid_stall_percent = 30;
      job_gap_percent = 0;
      push_quick_jobs(8);
      received = windows_received;
      while (windows_received < received + 3) @(posedge clk);
      wait_cycles(offset);
      random_phase(clocks.period_ns);
      drop_queued_jobs();
      fork
        core_reset(CoreResetCycles);
        change_memory_in_reset();
        begin
          // A job offered through the reset and an access in the first pclk cycle after it
          push_quick_jobs(1);
        end
      join
      @(posedge pclk);
      first_access_after_reset();
      window_stall_percent = '{0, 0, 0, 0};
      arready_stall_percent = 0;
      rvalid_stall_percent = 0;
      wait_jobs_done(3000, "job after the reset");
      apb_expect(RegisterStatus, 32'd1 << StatusIdle, "STATUS after a core reset");
      apb_expect(reference_register(0, OffsetStride), 32'd0, "stride after a core reset");
      quick_reference();
      push_quick_jobs(3);
      wait_jobs_done(5000, "jobs after a core reset");
    end

    // The reset in each core cycle of an APB read and an APB write
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 32; offset++) begin
        logic [31:0] data;
        logic [31:0] value;
        bit slverr;
        bit completed;
        int address;
        int hold;
        address = write ? reference_register(0, 4 * (offset % 6)) : RegisterId;
        value = random32() | 32'd1;
        hold = offset % 4 == 3 ? 120 : CoreResetCycles;
        fork
          apb_access(1'(write), address, value, data, slverr, completed);
          begin
            @(posedge apb_psel);
            #(clocks.period_ns * offset);
            random_phase(clocks.period_ns);
            core_reset(hold);
          end
        join
        if (!completed) fail("APB access cut by the core reset did not complete");
        wait_cycles(4);
        if (write) begin
          logic [31:0] readback;
          apb_read(address, readback);
          if (slverr) begin
            writes_refused++;
            if (readback != 0) fail($sformatf("refused write at offset %0d took effect", offset));
          end
          else begin
            writes_ok++;
            if (readback != 0 && readback != value) fail($sformatf("write at offset %0d reads back %h", offset, readback));
          end
          register_shadow[address] = readback;
        end
        else begin
          if (slverr) reads_refused++;
          else begin
            reads_ok++;
            if (data != IdValue) fail($sformatf("read at offset %0d gives %h", offset, data));
          end
        end
      end
    end
    $display("APB under core reset: reads %0d refused %0d completed, writes %0d refused %0d completed",
             reads_refused, reads_ok, writes_refused, writes_ok);
    if (reads_refused == 0 || reads_ok == 0 || writes_refused == 0 || writes_ok == 0) begin
      fail("both outcomes of an APB access under a core reset were not both seen");
    end

    // Traffic after the sweep
    quick_reference();
    push_quick_jobs(4);
    wait_jobs_done(5000, "jobs after the APB sweep");
  endtask

  // APB RESET
  // A write whose setup phase presetn cuts. The requester resets on pclk, so PSEL is still
  // high at the edge that ends the setup phase and falls after it. The write must not be
  // performed, so the shadow keeps the register's old value.
  int cuts_kept = 0;

  task automatic setup_phase_cut(real offset_ns);
    int          address;
    logic [31:0] data;
    bit          slverr;
    bit          completed;
    address = reference_register(1, 0);

    // The bridge takes a setup phase only when idle, three edges after the last PREADY and
    // four after presetn rises, so the write starts later than that.
    repeat (5) @(posedge pclk);

    // setup phase from a pclk edge, cut offset_ns later
    @(posedge pclk);
    #0.001;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = 12'(address);
    apb_pwdata = 32'h8d96_becd;
    #(offset_ns - 0.001);
    clocks.apb_reset(1'b0);

    // PSEL falls after the edge that ends the setup phase
    @(posedge pclk);
    #0.001;
    apb_psel = 1'b0;
    apb_pwrite = 1'b0;
    repeat (ApbResetCycles - 1) @(posedge pclk);
    random_phase(clocks.pclk_period_ns);
    clocks.apb_reset(1'b1);

    // readback
    wait_cycles(200);
    apb_access(1'b0, address, '0, data, slverr, completed);
    if (completed && !slverr && data === shadow_value(address)) cuts_kept++;
    else begin
      fail($sformatf("write cut by presetn %.3f ns into its setup phase: %h reads %h, PSLVERR %0b, expected %h",
                     offset_ns, address, data, slverr, shadow_value(address)));
      apb_write(address, shadow_value(address));
    end
  endtask

  task automatic test_reset_apb();
    int kept = 0;
    int done = 0;
    real cut_offsets[13] = '{0.001, 0.01, 0.1, 0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 3.5, 4.0, 4.5, 4.75};

    // presetn in the setup phase of a write, up to 250 ps before the edge that ends it
    foreach (cut_offsets[index]) setup_phase_cut(cut_offsets[index]);
    $display("presetn in the setup phase of a write: %0d of %0d not performed", cuts_kept, $size(cut_offsets));

    axi_latency_min = 20;
    axi_latency_max = 100;
    standard_references();
    window_stall_percent = '{20, 20, 20, 20};
    stream_running = 1'b1;
    fork
      job_stream(2);
    join_none

    // presetn in each pclk cycle of a write, at mid-cycle and just before the edge
    for (int trial = 0; trial < 20; trial++) begin
      int address;
      int other;
      logic [31:0] previous;
      logic [31:0] value;
      logic [31:0] readback;
      logic [31:0] data;
      bit slverr;
      bit completed;
      address = reference_register(6 - trial % 2, 4 * (trial % 15));
      other = reference_register(4 - trial % 2, 4 * ((trial + 7) % 15));
      previous = random32() & register_mask(address);
      value = random32() & register_mask(address);
      apb_write(address, previous);
      fork
        apb_access(1'b1, address, value, data, slverr, completed);
        begin
          @(posedge apb_psel);
          repeat (trial / 2) @(posedge pclk);
          if (trial % 2) #(clocks.pclk_period_ns - 0.05);
          else random_phase(clocks.pclk_period_ns);
          clocks.apb_reset(1'b0);
        end
      join
      repeat (ApbResetCycles) @(posedge pclk);
      #0.1;
      if (apb_pready || apb_pslverr) fail("PREADY or PSLVERR set at the end of the APB reset");
      random_phase(clocks.pclk_period_ns);
      clocks.apb_reset(1'b1);
      // Access in the first pclk cycle after the release
      apb_write(other, random32());
      apb_read(address, readback);
      if (readback == value && value != previous) done++;
      else if (readback == previous) kept++;
      else fail($sformatf("register %h reads %h after presetn, neither %h nor %h", address, readback, previous, value));
      register_shadow[address] = readback;
    end
    $display("presetn during a write: %0d carried out, %0d not", done, kept);

    // presetn during reads, then a read returns fresh data
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] data;
      bit slverr;
      bit completed;
      fork
        apb_access(1'b0, reference_register(5, 0), '0, data, slverr, completed);
        begin
          @(posedge apb_psel);
          repeat (trial) @(posedge pclk);
          random_phase(clocks.pclk_period_ns);
          apb_reset(ApbResetCycles);
        end
      join
      if (presetn == 1'b0) wait (presetn);
      apb_expect(RegisterId, IdValue, "ID after presetn");
    end

    // No register changed but the ones written
    for (int index = 0; index < 7; index++) check_reference_registers(index);
    stream_running = 1'b0;
    wait_jobs_done(40000, "stream through APB resets");
    if (jobs_dropped != 0) fail("jobs dropped by the APB reset");
    window_stall_percent = '{0, 0, 0, 0};
  endtask

  // BOTH RESETS
  task automatic test_reset_both();
    axi_latency_min = 5;
    axi_latency_max = 60;
    for (int trial = 0; trial < 6; trial++) begin
      quick_reference();
      window_stall_percent = '{30, 30, 30, 30};
      arready_stall_percent = 30;
      push_quick_jobs(6);
      wait_cycles(random_range(20, 400));
      drop_queued_jobs();
      random_phase(clocks.period_ns);
      fork
        both_resets();
        change_memory_in_reset();
      join
      window_stall_percent = '{0, 0, 0, 0};
      arready_stall_percent = 0;
      first_access_after_reset();
      wait_jobs_done(3000, "after both resets");
      apb_expect(RegisterStatus, 32'd1 << StatusIdle, "STATUS after both resets");
      check_reference_registers(0);
      quick_reference();
      push_quick_jobs(2);
      wait_jobs_done(4000, "jobs after both resets");
    end

    // Both resets in each pclk cycle of a write
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] data;
      bit slverr;
      bit completed;
      fork
        apb_access(1'b1, reference_register(1, 0), 32'h1234_5678, data, slverr, completed);
        begin
          @(posedge apb_psel);
          repeat (trial) @(posedge pclk);
          random_phase(clocks.pclk_period_ns);
          both_resets();
        end
      join
      if (!presetn || !rst_n) wait (presetn && rst_n);
      wait_cycles(4);
      apb_expect(reference_register(1, 0), 32'd0, "register after both resets");
    end
  endtask

  // STALLS
  task automatic test_stalls();
    axi_latency_min = 1;
    axi_latency_max = 200;
    window_stall_percent = '{40, 60, 20, 80};
    arready_stall_percent = 40;
    rvalid_stall_percent = 40;
    job_gap_percent = 30;
    standard_references();
    for (int index = 0; index < 40; index++) begin
      int reference_index;
      int plane;
      reference_index = random_range(0, 6);
      plane = random_range(0, 2);
      if (chance(10)) begin
        // invalid reference or plane
        if (chance(50)) reference_index = 7;
        if (chance(50)) plane = 3;
        push_job(make_job(reference_index, plane, 8, 8, 16, 8, 1'b1, identity_model(0, 0)));
      end
      else if (chance(10)) begin
        // far outside the plane
        int x;
        int y;
        int width;
        int height;
        longint shift_x;
        longint shift_y;
        x = 8 * random_range(0, 100);
        y = 8 * random_range(0, 60);
        width = 8 * random_range(1, 8);
        height = 8 * random_range(1, 8);
        shift_x = longint'(random_range(-4000, 4000)) <<< 16;
        shift_y = longint'(random_range(-4000, 4000)) <<< 16;
        push_job(make_job(reference_index, plane, x, y, width, height, 1'b1, identity_model(shift_x, shift_y)));
      end
      else begin
        int width;
        int height;
        width = 8 * random_range(1, 8);
        height = 8 * random_range(1, 8);
        push_block_row(reference_index, plane, 1, width, height, 60, 1500, 10);
      end
    end
    wait_jobs_done(100000, "stalls");
  endtask

  // MODEL
  // The cache indexes spread every window and area, and a folded L2 index is caught.
  task automatic test_model();
    if (index_test(1'b0) != 0) fail("cache index spread");
    if (index_test(1'b1) == 0) fail("a folded L2 index passes the spread check");
  endtask

  // EVENT COUNTERS
  function automatic int counter_address(int counter);
    return int'(RegisterJobCount) + 4 * counter;
  endfunction

  function automatic string counter_name(int counter);
    case (counter)
      CounterJobs:    return "JOB_COUNT";
      CounterInvalid: return "INVALID_COUNT";
      CounterLookups: return "L2_LOOKUP_COUNT";
      default:        return "L2_MISS_COUNT";
    endcase
  endfunction

  // No job held, no read open, STATUS.IDLE set and every counted event added
  task automatic wait_unit_idle(string what);
    logic [31:0] status;
    longint start;
    wait_jobs_done(40000, what);
    start = cycle;
    while (reads_in_flight != 0 && cycle - start < 20000) @(posedge clk);
    if (reads_in_flight != 0) fail($sformatf("%s: %0d AXI reads still open", what, reads_in_flight));
    status = '0;
    for (int poll = 0; poll < 200 && (!status[StatusIdle] || status[StatusDraining]); poll++) apb_read(RegisterStatus, status);
    if (!status[StatusIdle] || status[StatusDraining]) fail($sformatf("%s: STATUS %h, the unit does not go idle", what, status));
    wait_cycles(CounterDelay + 2);
  endtask

  // A write at idle, where no event is near
  task automatic counter_load(int counter, logic [31:0] value);
    wait_unit_idle("counter write");
    apb_write(counter_address(counter), value);
    counter_loaded[counter] = value;
    counter_load_cycle[counter] = cycle;
    counter_loads[counter]++;
    if (counter == CounterLookups) lookup_cold_epoch = cache_epoch + 1;
  endtask

  // Each counter at idle against the monitors since its last load: job handshakes, INVALID
  // headers and the model's verdicts, AR handshakes, and for L2_LOOKUP_COUNT the bounds
  // below. Every AR serves at least one lane request taken before it, and a lane requests
  // each tile that its windows use at least once in a cache epoch. A lane request follows a
  // miss of a window's demand lookup or of its one look-ahead lookup, and a window's tile
  // takes an entry at most once for each, so no more than two requests a window tile.
  task automatic counter_check_idle(string what);
    logic [31:0] value[4];
    logic [31:0] expected;
    longint read_cycle;
    longint lookups;
    longint lower;
    longint upper;
    longint cold;
    int verdicts;
    wait_unit_idle(what);
    for (int counter = 0; counter < 4; counter++) apb_read(counter_address(counter), value[counter]);
    read_cycle = cycle;

    expected = counter_read(counter_loaded[CounterJobs], counter_load_cycle[CounterJobs], job_event_cycles, read_cycle);
    if (value[CounterJobs] !== expected)
      fail($sformatf("%s: JOB_COUNT reads %h, expected %h from the job handshakes", what, value[CounterJobs], expected));
    expected = counter_read(counter_loaded[CounterMisses], counter_load_cycle[CounterMisses], miss_event_cycles, read_cycle);
    if (value[CounterMisses] !== expected)
      fail($sformatf("%s: L2_MISS_COUNT reads %h, expected %h from the AR handshakes", what, value[CounterMisses], expected));
    expected = counter_read(counter_loaded[CounterInvalid], counter_load_cycle[CounterInvalid], invalid_header_cycles, read_cycle);
    if (value[CounterInvalid] !== expected)
      fail($sformatf("%s: INVALID_COUNT reads %h, expected %h from the INVALID headers", what, value[CounterInvalid], expected));
    verdicts = 0;
    foreach (invalid_verdict_cycles[index]) if (invalid_verdict_cycles[index] >= counter_load_cycle[CounterInvalid]) verdicts++;
    expected = 32'(longint'(counter_loaded[CounterInvalid]) + longint'(verdicts));
    if (value[CounterInvalid] !== expected)
      fail($sformatf("%s: INVALID_COUNT reads %h, expected %h from the model's verdicts", what, value[CounterInvalid], expected));

    lookups = longint'(32'(value[CounterLookups] - counter_loaded[CounterLookups]));
    lower = events_between(ListMisses, counter_load_cycle[CounterLookups], read_cycle);
    cold = 0;
    foreach (cold_tiles[epoch]) if (epoch >= lookup_cold_epoch) cold += cold_tiles[epoch];
    if (cold > lower) lower = cold;
    upper = 2 * lookup_tiles_between(counter_load_cycle[CounterLookups], read_cycle);
    if (lookups < lower || lookups > upper)
      fail($sformatf("%s: L2_LOOKUP_COUNT added %0d, outside %0d to %0d", what, lookups, lower, upper));
    $display("counters, %s: JOB_COUNT %0d, INVALID_COUNT %0d, L2_LOOKUP_COUNT %0d (%0d added, bounds %0d to %0d), L2_MISS_COUNT %0d",
             what, value[CounterJobs], value[CounterInvalid], value[CounterLookups], lookups, lower, upper,
             value[CounterMisses]);
  endtask

  // READS DURING TRAFFIC
  // The core performs a read in a cycle c after PSEL rises and before PREADY is sampled, and
  // returns the events up to c - 2. Each value must lie between what the monitors allow at
  // the two ends of that window, and no counter may go down between two reads of one load.
  logic [31:0] traffic_previous[4];
  int          traffic_previous_load[4] = '{-1, -1, -1, -1};
  int          counter_traffic_reads = 0;

  task automatic counter_read_in_traffic(int counter, output logic [31:0] value);
    bit slverr;
    bit completed;
    bit finished;
    longint first;
    longint last;
    longint added;
    longint low;
    longint high;
    logic [31:0] loaded;
    longint load_cycle;
    finished = 1'b0;
    first = -1;
    loaded = counter_loaded[counter];
    load_cycle = counter_load_cycle[counter];
    fork
      begin
        apb_access(1'b0, counter_address(counter), '0, value, slverr, completed);
        finished = 1'b1;
      end
      begin
        wait (apb_psel === 1'b1 || finished);
        first = cycle;
      end
    join
    last = cycle;
    if (!completed || slverr) begin
      fail($sformatf("%s read during traffic: completed %0d PSLVERR %0d", counter_name(counter), completed, slverr));
      return;
    end
    added = longint'(32'(value - loaded));
    case (counter)
      CounterJobs: begin
        low = events_between(ListJobs, load_cycle, first - CounterDelay);
        high = events_between(ListJobs, load_cycle, last - CounterDelay);
      end
      CounterMisses: begin
        low = events_between(ListMisses, load_cycle, first - CounterDelay);
        high = events_between(ListMisses, load_cycle, last - CounterDelay);
      end
      CounterInvalid: begin
        // a verdict reaches the job queue after its job's acceptance and before its header
        low = events_between(ListHeaders, load_cycle, first - CounterDelay + 1);
        high = events_between(ListCandidates, load_cycle, last - CounterDelay);
      end
      default: begin
        // a request is taken after its job's acceptance and before the AR that it causes
        low = events_between(ListMisses, load_cycle, first - CounterDelay + 1);
        high = 2 * lookup_tiles_between(load_cycle, last - CounterDelay);
      end
    endcase
    if (added < low || added > high) begin
      fail($sformatf("%s read in cycles %0d to %0d gives %0d since its load, outside %0d to %0d", counter_name(counter),
                     first, last, added, low, high));
    end
    if (traffic_previous_load[counter] == counter_loads[counter] && added < longint'(32'(traffic_previous[counter] - loaded))) begin
      fail($sformatf("%s went down from %h to %h with no write", counter_name(counter), traffic_previous[counter], value));
    end
    traffic_previous[counter] = value;
    traffic_previous_load[counter] = counter_loads[counter];
    counter_traffic_reads++;
  endtask

  task automatic counter_reader(int gap);
    counter_reader_done = 1'b0;
    while (counter_reader_running) begin
      for (int counter = 0; counter < 4; counter++) begin
        logic [31:0] value;
        counter_read_in_traffic(counter, value);
      end
      wait_cycles(gap);
    end
    counter_reader_done = 1'b1;
  endtask

  // EXACT STEPS
  // Counter values at idle, and the exact steps that a directed case must add to them
  logic [31:0] counter_snapshot[4];

  task automatic counter_take_snapshot(string what);
    counter_check_idle(what);
    for (int counter = 0; counter < 4; counter++) apb_read(counter_address(counter), counter_snapshot[counter]);
  endtask

  task automatic counter_expect_steps(string what, int jobs, int invalid, int lookups, int misses);
    int step[4];
    logic [31:0] value;
    string text;
    step[CounterJobs] = jobs;
    step[CounterInvalid] = invalid;
    step[CounterLookups] = lookups;
    step[CounterMisses] = misses;
    wait_unit_idle(what);
    text = "";
    for (int counter = 0; counter < 4; counter++) begin
      apb_read(counter_address(counter), value);
      if (value !== 32'(counter_snapshot[counter] + 32'(step[counter]))) begin
        fail($sformatf("%s: %s added %0d, expected %0d", what, counter_name(counter),
                       longint'(32'(value - counter_snapshot[counter])), step[counter]));
      end
      text = {text, $sformatf(" %0d", longint'(32'(value - counter_snapshot[counter])))};
      counter_snapshot[counter] = value;
    end
    $display("counters, %s: added%s", what, text);
  endtask

  // Register access, reset values and neighbouring unmapped addresses
  task automatic counter_register_access();
    logic [31:0] value[4];
    for (int counter = 0; counter < 4; counter++) apb_expect(counter_address(counter), 32'd0, {counter_name(counter), " after reset"});
    for (int counter = 0; counter < 4; counter++) begin
      counter_load(counter, 32'hFFFF_FFFF);
      apb_expect(counter_address(counter), 32'hFFFF_FFFF, {counter_name(counter), " written all ones"});
      counter_load(counter, 32'h0000_0000);
      apb_expect(counter_address(counter), 32'h0000_0000, {counter_name(counter), " written 0"});
    end
    for (int counter = 0; counter < 4; counter++) begin
      value[counter] = random32();
      counter_load(counter, value[counter]);
    end
    for (int counter = 0; counter < 4; counter++) apb_expect(counter_address(counter), value[counter], {counter_name(counter), " written"});
    apb_write(RegisterControl, 32'd0);
    apb_write(RegisterStatus, 32'hFFFF_FFFF);
    for (int counter = 0; counter < 4; counter++) apb_expect(counter_address(counter), value[counter], {counter_name(counter), " after writes elsewhere"});
    expect_slverr(1'b0, 'h01C);
    expect_slverr(1'b1, 'h01C);
    expect_slverr(1'b0, 'h030);
    expect_slverr(1'b1, 'h030);
    for (int counter = 0; counter < 4; counter++) counter_load(counter, 32'd0);
  endtask

  // Job stream on every reference with reads of the counters throughout, a presetn alone
  // with a counter read open, the first access after it, and an invalidate under the stream
  task automatic counter_traffic();
    logic [31:0] value;
    logic [31:0] data;
    bit slverr;
    bit completed;
    window_stall_percent = '{20, 20, 20, 20};
    arready_stall_percent = 20;
    rvalid_stall_percent = 20;
    stream_running = 1'b1;
    fork
      job_stream(6);
    join_none
    for (int round = 0; round < 36; round++) begin
      logic [5:0][31:0] mat;
      for (int counter = 0; counter < 4; counter++) counter_read_in_traffic(counter, value);
      // invalid jobs among the stream: reference 7, plane 3, shear limits
      mat = identity_model(0, 0);
      mat[2] = 32'(65536 + 20000);
      if (round % 3 == 0) push_job(make_job(7, 0, 64, 64, 16, 16, 1'b1, identity_model(0, 0)));
      if (round % 3 == 1) push_job(make_job(round % 7, 3, 64, 64, 16, 8, 1'b1, identity_model(0, 0)));
      if (round % 3 == 2) push_job(make_job(round % 7, 0, 128, 64, 8, 16, 1'b1, mat));
      if (round == 12 || round == 13) begin
        // presetn cuts a counter read, then a read in the first pclk cycle after it
        fork
          apb_access(1'b0, counter_address(round - 12 + 2), '0, data, slverr, completed);
          begin
            @(posedge apb_psel);
            repeat (round - 11) @(posedge pclk);
            random_phase(clocks.pclk_period_ns);
            apb_reset(ApbResetCycles);
          end
        join
        if (!presetn) wait (presetn);
        counter_read_in_traffic(round - 12, value);
      end
      if (round == 24) invalidate(1'b1);
      wait_cycles(random_range(0, 60));
    end
    stream_running = 1'b0;
    wait_jobs_done(60000, "counters under traffic");
    window_stall_percent = '{0, 0, 0, 0};
    arready_stall_percent = 0;
    rvalid_stall_percent = 0;
    counter_check_idle("after traffic with presetn and an invalidate");
  endtask

  // A write cut by presetn at idle is carried out once or not at all
  task automatic counter_cut_writes();
    int carried = 0;
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] previous;
      logic [31:0] value;
      logic [31:0] readback;
      logic [31:0] data;
      bit slverr;
      bit completed;
      int counter;
      counter = trial;
      previous = random32();
      value = random32();
      counter_load(counter, previous);
      fork
        apb_access(1'b1, counter_address(counter), value, data, slverr, completed);
        begin
          @(posedge apb_psel);
          repeat (trial % 3) @(posedge pclk);
          random_phase(clocks.pclk_period_ns);
          apb_reset(ApbResetCycles);
        end
      join
      if (!presetn) wait (presetn);
      apb_read(counter_address(counter), readback);
      if (readback == value) carried++;
      else if (readback != previous) fail($sformatf("%s reads %h after a write cut by presetn, neither %h nor %h",
                                                    counter_name(counter), readback, previous, value));
      counter_load(counter, readback);
    end
    $display("counters: %0d of 4 writes cut by presetn carried out", carried);
  endtask

  // CTRL.INVALIDATE at idle leaves every counter as it was
  task automatic counter_invalidate();
    logic [31:0] kept[4];
    for (int counter = 0; counter < 4; counter++) counter_load(counter, random32());
    for (int counter = 0; counter < 4; counter++) apb_read(counter_address(counter), kept[counter]);
    invalidate(1'b0);
    invalidate(1'b0);
    for (int counter = 0; counter < 4; counter++) apb_expect(counter_address(counter), kept[counter], {counter_name(counter), " after CTRL.INVALIDATE"});
    counter_check_idle("after two invalidates");
  endtask

  // rst_n alone under traffic, after a counter write acknowledged just before it. A read and
  // a write of a counter inside the reset end with PSLVERR, and every counter reads 0 after it.
  task automatic counter_core_reset();
    logic [31:0] data;
    bit slverr;
    bit completed;
    int received;
    window_stall_percent = '{30, 30, 30, 30};
    arready_stall_percent = 30;
    stream_running = 1'b1;
    fork
      job_stream(6);
    join_none
    received = windows_received;
    while (windows_received < received + 20) @(posedge clk);
    stream_running = 1'b0;
    drop_queued_jobs();
    while (job_valid) @(posedge clk);
    apb_write(RegisterInvalidCount, 32'h0BAD_0001);
    if (outstanding.num() == 0) fail("core reset case: no job in flight");
    random_phase(clocks.period_ns);
    fork
      core_reset(120);
      begin
        wait_cycles(12);
        apb_access(1'b0, RegisterJobCount, '0, data, slverr, completed);
        if (!completed || !slverr || data !== 32'd0)
          fail($sformatf("JOB_COUNT read in reset: completed %0d PSLVERR %0d data %h", completed, slverr, data));
        apb_access(1'b1, RegisterMissCount, 32'h1234_5678, data, slverr, completed);
        if (!completed || !slverr) fail($sformatf("L2_MISS_COUNT write in reset: completed %0d PSLVERR %0d", completed, slverr));
        if (rst_n) fail("core reset case: the accesses outlasted the reset");
      end
    join
    apb_access(1'b0, RegisterLookupCount, '0, data, slverr, completed);
    if (!completed || data !== 32'd0)
      fail($sformatf("first access after the core reset: completed %0d PSLVERR %0d data %h", completed, slverr, data));
    window_stall_percent = '{0, 0, 0, 0};
    arready_stall_percent = 0;
    wait_cycles(8);
    for (int counter = 0; counter < 4; counter++) apb_expect(counter_address(counter), 32'd0, {counter_name(counter), " after the core reset"});
    counter_check_idle("after the core reset");
    standard_references();
    for (int index = 0; index < 3; index++) push_block_row(index, 0, 4, 16, 16, 50, 800, 4);
    counter_check_idle("jobs after the core reset");
  endtask

  // One window of a 2048-wide plane covers 3x5 tiles, no two of them in one L1 line or L2
  // set. On empty caches its first job reads each tile once, a copy on each other lane
  // requests each tile from the L2 and reads nothing, and a copy on a lane that holds them
  // requests nothing. An invalid job adds to the job and invalid counts alone.
  task automatic counter_exact_steps();
    top_job_t job;
    longint tiles[$];
    longint tile;
    longint accepted;
    int tag;
    int tags[4];
    int lanes;
    bit lane_used[4];
    bit done;

    invalidate(1'b0);
    counter_take_snapshot("before the exact cases");
    job = make_job(4, 0, 8 * 60 + 5, 4 * 60 + 1, 8, 8, 1'b1, identity_model(0, 0));
    job_tiles(job, tiles);
    if (tiles.size() != 15) fail($sformatf("exact case window covers %0d tiles, not 15", tiles.size()));
    lane_used = '{0, 0, 0, 0};
    for (int copy = 0; copy < 5; copy++) begin
      int lane;
      accept_one(job, accepted, tag);
      wait_job_done(tag, 3000, done);
      lane = lane_of_tag[tag];
      counter_expect_steps($sformatf("copy %0d of one window on lane %0d", copy, lane), 1, 0, lane_used[lane] ? 0 : tiles.size(),
                           copy == 0 ? tiles.size() : 0);
      lane_used[lane] = 1'b1;
    end
    foreach (lane_used[lane]) if (!lane_used[lane]) fail($sformatf("no copy of the exact case on lane %0d", lane));
    push_job(make_job(7, 0, 64, 64, 16, 16, 1'b1, identity_model(0, 0)));
    counter_expect_steps("invalid job", 1, 1, 0, 0);

    // Four lanes miss the same tiles while their reads are held
    invalidate(1'b0);
    job = make_job(4, 0, 8 * 90 + 5, 4 * 90 + 1, 8, 8, 1'b1, identity_model(0, 0));
    job_tiles(job, tiles);
    hold_tiles(tiles);
    for (int copy = 0; copy < 4; copy++) begin
      push_job(job);
      tags[copy] = int'(job_queue[job_queue.size() - 1].tag);
    end
    wait_reads(tiles, 2000);
    wait_cycles(150);
    release_tiles(tiles, cycle + 2);
    wait_jobs_done(5000, "four lanes on one window");
    forget_holds(tiles);
    lane_used = '{0, 0, 0, 0};
    foreach (tags[copy]) lane_used[lane_of_tag[tags[copy]]] = 1'b1;
    lanes = 0;
    foreach (lane_used[lane]) lanes += int'(lane_used[lane]);
    if (lanes != 4) fail($sformatf("four copies ran on %0d lanes", lanes));
    counter_expect_steps("four lanes missing one window's tiles", 4, 0, lanes * tiles.size(), tiles.size());

    // One tile, on two lanes, then with an error beat, which is read again by the next lane
    place_case_tile(0, job, tile);
    push_job(job);
    counter_expect_steps("one tile", 1, 0, 1, 1);
    push_job(job);
    counter_expect_steps("one tile on the next lane", 1, 0, 1, 0);
    place_case_tile(1, job, tile);
    error_responses[tile] = 1;
    push_job(job);
    counter_expect_steps("one tile with an error beat", 1, 0, 1, 1);
    push_job(job);
    counter_expect_steps("the tile again after its error beat", 1, 0, 1, 1);
    error_responses.delete(tile);
    clear_axi_error();

    counter_waiting_requests();
  endtask

  // Every L2 entry in use: lane requests wait at the arbiter while the reads are held, and
  // each is counted once, when the arbiter takes it. Six 16x16 jobs on three planes go to
  // the lanes round robin, and no two tiles of one lane share an L1 line, so each lane asks
  // once for each of its tiles and each tile is read once.
  task automatic counter_waiting_requests();
    top_job_t job;
    longint tiles[$];
    longint other[$];
    int tags[6];
    bit lane_tile[4][longint];
    bit lane_line[4][int];
    bit all_tiles[longint];
    int lookups;
    int last_total;
    int quiet;
    invalidate(1'b0);
    for (int index = 0; index < 6; index++) begin
      job = make_job(4 + index % 3, 0, 40 + 48 * index, 900, 16, 16, 1'b1, identity_model(0, 0));
      job_tiles(job, other);
      foreach (other[tile]) tiles.push_back(other[tile]);
      hold_tiles(other);
      push_job(job);
      tags[index] = int'(job_queue[job_queue.size() - 1].tag);
    end
    last_total = -1;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (reads_total == last_total) quiet++;
      else quiet = 0;
      last_total = reads_total;
    end
    if (reads_in_flight != 64) fail($sformatf("waiting requests: %0d reads open, not 64", reads_in_flight));
    foreach (tiles[index]) release_cycle[tiles[index]] = cycle + index / 4;
    wait_jobs_done(20000, "waiting requests");
    forget_holds(tiles);

    lookups = 0;
    foreach (tags[index]) begin
      lane_job_t lane_job;
      int lane;
      lane = lane_of_tag[tags[index]];
      lane_job = top_lane_job(make_job(4 + index % 3, 0, 40 + 48 * index, 900, 16, 16, 1'b1, identity_model(0, 0)),
                              shadow_reference(4 + index % 3, 1'b0));
      for (int window = 0; window < window_count(lane_job); window++) begin
        tile_rectangle_t rectangle;
        rectangle = tile_rectangle(lane_job, subblock_row(lane_job, window), subblock_column(lane_job, window));
        for (int ty = rectangle.ty0; ty <= rectangle.ty1; ty++) begin
          for (int tx = rectangle.tx0; tx <= rectangle.tx1; tx++) begin
            longint address;
            int line;
            address = longint'(tile_address(lane_job, tx, ty));
            line = l1_line(34'(address), tx, ty, 4);
            all_tiles[address] = 1'b1;
            if (lane_tile[lane].exists(address)) continue;
            if (lane_line[lane].exists(line)) fail($sformatf("waiting requests: two tiles of lane %0d share L1 line %0d", lane, line));
            lane_tile[lane][address] = 1'b1;
            lane_line[lane][line] = 1'b1;
            lookups++;
          end
        end
      end
    end
    counter_expect_steps("every L2 entry in use, requests waiting", 6, 0, lookups, all_tiles.num());
  endtask

  // Preloads near the top wrap to 0 and go on; no status bit records it
  task automatic counter_wrap();
    top_job_t job;
    longint tiles[$];
    invalidate(1'b0);
    counter_load(CounterJobs, 32'hFFFF_FFFE);
    counter_load(CounterInvalid, 32'hFFFF_FFFF);
    counter_load(CounterLookups, 32'hFFFF_FFF8);
    counter_load(CounterMisses, 32'hFFFF_FFFF);
    counter_take_snapshot("preloaded");
    job = make_job(4, 0, 8 * 120 + 5, 4 * 120 + 1, 8, 8, 1'b1, identity_model(0, 0));
    job_tiles(job, tiles);
    for (int index = 0; index < 3; index++) push_job(make_job(7, 0, 64, 64, 8, 8, 1'b1, identity_model(0, 0)));
    push_job(job);
    counter_expect_steps("over the wrap", 4, 3, tiles.size(), tiles.size());
    apb_expect(RegisterJobCount, 32'd2, "JOB_COUNT after the wrap");
    apb_expect(RegisterInvalidCount, 32'd2, "INVALID_COUNT after the wrap");
    apb_expect(RegisterLookupCount, 32'(tiles.size() - 8), "L2_LOOKUP_COUNT after the wrap");
    apb_expect(RegisterMissCount, 32'(tiles.size() - 1), "L2_MISS_COUNT after the wrap");
    apb_expect(RegisterStatus, 32'd1 << StatusIdle, "STATUS after the counters wrapped");
    counter_check_idle("after the wrap");
  endtask

  // AIMED ACCESSES
  // In simulation the bridge takes a fixed number of clk cycles from the pclk edge that
  // starts an access to the cycle in which the core performs it, for each phase of clk at
  // that edge. The phase repeats after a whole number of both periods (119 pclk and 625 clk
  // cycles at 5 ns and 952 ps), so an access started on such an edge is performed as many
  // cycles after it as a CTRL.INVALIDATE write started on an edge of the same phase. The
  // core closes job_ready in the cycle that performs that write, and the port shows
  // job_ready low from the next cycle on.
  realtime aim_edge = 0.0;             // pclk edge that started the calibrating write
  longint  aim_setup_cycle = 0;        // cycle at which PSEL rose after that edge
  int      aim_delay = -1;             // cycles from there to the performing cycle
  real     aim_period_ns = 0.0;
  int      aim_period_cycles = 0;

  function automatic bit find_aim_period();
    for (int pclk_cycles = 1; pclk_cycles <= 2000; pclk_cycles++) begin
      real length;
      real cycles;
      longint nearest;
      length = real'(pclk_cycles) * clocks.pclk_period_ns;
      cycles = length / clocks.period_ns;
      nearest = longint'(cycles);
      if ((cycles - real'(nearest)) * clocks.period_ns < 0.0005 && (real'(nearest) - cycles) * clocks.period_ns < 0.0005) begin
        aim_period_ns = length;
        aim_period_cycles = int'(nearest);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // An access that starts on pclk_edge; setup is the cycle at which PSEL rose
  task automatic aimed_access(bit write, int address, logic [31:0] value, realtime pclk_edge,
                              output logic [31:0] data, output longint setup);
    bit slverr;
    bit completed;
    if (pclk_edge - 1.0 < $realtime) fail("aimed access: its edge has passed");
    else #(pclk_edge - 1.0 - $realtime);
    fork
      apb_access(write, address, value, data, slverr, completed);
      begin
        @(posedge apb_psel);
        setup = cycle;
      end
    join
    if (!completed || slverr) fail($sformatf("aimed access %h: completed %0d PSLVERR %0d", address, completed, slverr));
  endtask

  // The first edge of the calibrated phase after a time, and the cycle at which its PSEL rises
  function automatic realtime aim_edge_after(realtime after, output longint setup);
    longint periods;
    periods = longint'((after - aim_edge) / aim_period_ns + 0.5);
    if (aim_edge + real'(periods) * aim_period_ns < after) periods++;
    setup = aim_setup_cycle + periods * aim_period_cycles;
    return aim_edge + real'(periods) * aim_period_ns;
  endfunction

  task automatic calibrate_aim();
    realtime pclk_edge;
    longint setup;
    longint predicted;
    longint closed;
    logic [31:0] data;
    bit was_open;
    if (!find_aim_period()) begin
      fail($sformatf("no pclk edge repeats the phase of clk at %.3f ns and %.3f ns", clocks.period_ns, clocks.pclk_period_ns));
      return;
    end
    for (int round = 0; round < 2; round++) begin
      wait_unit_idle("aim calibration");
      if (round == 0) begin
        pclk_edge = clocks.pclk_phase_ns + clocks.pclk_period_ns * real'(longint'(($realtime + 20.0 - clocks.pclk_phase_ns) / clocks.pclk_period_ns + 0.5));
        predicted = -1;
      end
      else pclk_edge = aim_edge_after($realtime + 20.0, predicted);
      closed = -1;
      was_open = 1'b0;
      fork
        aimed_access(1'b1, RegisterControl, 32'd1, pclk_edge, data, setup);
        begin
          @(posedge apb_psel);
          was_open = job_ready;
          repeat (120) begin
            @(posedge clk);
            if (closed < 0 && !job_ready) closed = cycle;
          end
        end
      join
      cache_epoch++;
      if (!was_open || closed < 0) begin
        fail("aim calibration: job_ready not open before CTRL.INVALIDATE or not closed by it");
        return;
      end
      if (round == 0) begin
        aim_edge = pclk_edge;
        aim_setup_cycle = setup;
        aim_delay = int'(closed - 1 - setup);
      end
      else if (setup != predicted || closed - 1 - setup != aim_delay) begin
        fail($sformatf("aim calibration: a second CTRL.INVALIDATE %0d pclk cycles later closes job_ready %0d cycles after PSEL, not %0d",
                       int'(aim_period_ns / clocks.pclk_period_ns), closed - setup, aim_delay + 1));
      end
    end
    $display("aimed accesses: job_ready reads 0 from %0d cycles after PSEL of CTRL.INVALIDATE, again %0d pclk cycles later",
             aim_delay + 1, int'(aim_period_ns / clocks.pclk_period_ns));
  endtask

  task automatic drive_job_at(top_job_t job, longint target);
    if (cycle >= target - 1) begin
      fail("aimed job: its cycle has passed");
      return;
    end
    do @(posedge clk); while (cycle < target - 1);
    #0.01;
    if (job_valid) fail("aimed job: job_valid already high");
    job.tag = 8'(allocate_tag());
    job_data = job;
    job_valid = 1'b1;
    @(posedge clk);
  endtask

  // ARREADY rises for the one cycle target, for the AR that waits
  task automatic release_address_at(longint target);
    if (cycle >= target - 2) begin
      fail("aimed AR: its cycle has passed");
      return;
    end
    do @(posedge clk); while (cycle < target - 2);
    #0.01;
    arready_stall_percent = 0;
    @(posedge clk);
    #0.01;
    arready_stall_percent = 100;
  endtask

  // One access to a counter, performed in cycle c, with one event of that counter aimed
  // offset cycles from c: a job at its acceptance or an AR at its handshake. A write loads
  // value, a read returns its value in result and gives the value at idle before it in
  // value. A write's result is read at idle. marker is the cycle, from c, of the INVALID
  // header or the AR that follows the event.
  task automatic aimed_trial(int counter, int offset, bit write, inout logic [31:0] value, output logic [31:0] result,
                             output longint marker);
    top_job_t job;
    longint tile;
    realtime pclk_edge;
    longint predicted;
    longint setup;
    longint perform;
    longint target;
    longint start;
    int headers;
    wait_unit_idle("aimed trial");
    if (counter == CounterJobs || counter == CounterInvalid) job = make_job(7, 0, 64, 64, 8, 8, 1'b1, identity_model(0, 0));
    else place_case_tile(counter == CounterLookups ? 2 : 3, job, tile);
    if (!write) apb_read(counter_address(counter), value);
    if (counter == CounterMisses) begin
      arready_stall_percent = 100;
      wait_cycles(2);
      push_job(job);
      start = cycle;
      while (!m_axi_arvalid && cycle - start < 2000) @(posedge clk);
      if (!m_axi_arvalid) fail("aimed AR: ARVALID does not rise");
    end
    headers = invalid_header_cycles.size();
    pclk_edge = aim_edge_after($realtime + 2.0, predicted);
    while (predicted + aim_delay + offset < cycle + 12) pclk_edge = aim_edge_after(pclk_edge + 1.0, predicted);
    perform = predicted + aim_delay;
    target = perform + offset;
    fork
      aimed_access(write, counter_address(counter), value, pclk_edge, result, setup);
      if (counter == CounterMisses) release_address_at(target);
      else drive_job_at(job, target);
    join
    if (setup != predicted) fail($sformatf("aimed trial: PSEL rose in cycle %0d, not %0d", setup, predicted));
    if (counter == CounterMisses) begin
      arready_stall_percent = 0;
      if (!address_cycles.exists(tile) || address_cycles[tile].size() != 1 || address_cycles[tile][0] != target)
        fail($sformatf("aimed AR not in cycle %0d", target));
    end
    else if (last_job_cycle != target) fail($sformatf("aimed job accepted in cycle %0d, not %0d", last_job_cycle, target));
    wait_unit_idle("aimed trial");
    marker = -1;
    if (counter == CounterInvalid && invalid_header_cycles.size() > headers) marker = invalid_header_cycles[headers];
    if (counter == CounterLookups && address_cycles.exists(tile)) marker = address_cycles[tile][0];
    marker = marker - perform;
    if (write) begin
      apb_read(counter_address(counter), result);
      counter_loaded[counter] = result;
      counter_load_cycle[counter] = cycle;
      counter_loads[counter]++;
      if (counter == CounterLookups) lookup_cold_epoch = cache_epoch + 1;
    end
  endtask

  // A write performed in cycle c loads its value, the event of cycle c - 1 is dropped and
  // the events from cycle c on are added; a read performed in cycle c returns the events up
  // to cycle c - 2. Job handshakes and ARs are aimed exactly, in writes and in reads. A job's
  // verdict and lane request come a fixed number of cycles after its acceptance, which the
  // ports do not show, so for those two counters the acceptance is swept back from the
  // write's cycle until the INVALID header or the AR comes before it: the result must step
  // once from the written value plus one to the written value, and must be the written value
  // once that marker is before the write's cycle.
  task automatic counter_write_meets_event();
    logic [31:0] value;
    logic [31:0] result;
    longint marker;
    calibrate_aim();
    if (aim_delay < 0) return;

    // Reads
    for (int counter = 0; counter < 4; counter += 3) begin
      string text;
      text = "";
      for (int offset = 1; offset >= -4; offset--) begin
        bit counted;
        aimed_trial(counter, offset, 1'b0, value, result, marker);
        counted = result == value + 32'd1;
        text = {text, $sformatf(" %0d:%0d", offset, counted)};
        if (result != value && !counted) fail($sformatf("%s read with an event %0d cycles from the read gives %h, %h before",
                                                        counter_name(counter), offset, result, value));
        else if (counted != (offset <= -CounterDelay))
          fail($sformatf("%s: read %s the event %0d cycles from it", counter_name(counter), counted ? "includes" : "misses", offset));
      end
      $display("read meeting an event, %s, handshake offset:counted%s", counter_name(counter), text);
    end

    // Writes
    for (int counter = 0; counter < 4; counter++) begin
      string text;
      int step_at;
      int quiet;
      bit stepped;
      bit marker_seen;
      text = "";
      step_at = 999;
      quiet = 0;
      stepped = 1'b0;
      marker_seen = 1'b0;
      for (int offset = 3; offset >= -48; offset--) begin
        bit counted;
        value = random32();
        if (value == 32'hFFFF_FFFF) value = 32'd0;
        if ((counter == CounterJobs || counter == CounterMisses) && offset < -3) break;
        aimed_trial(counter, offset, 1'b1, value, result, marker);
        counted = result == value + 32'd1;
        text = {text, $sformatf(" %0d:%0d", offset, counted)};
        if (result != value && !counted) fail($sformatf("%s written %h with an event %0d cycles from the write reads %h",
                                                        counter_name(counter), value, offset, result));
        else if (counter == CounterJobs || counter == CounterMisses) begin
          if (counted != (offset >= 0))
            fail($sformatf("%s: event %0d cycles from the write %s", counter_name(counter), offset,
                           counted ? "counted on top of the written value" : "lost"));
        end
        else begin
          if (offset >= 0 && !counted) fail($sformatf("%s: event of a job accepted %0d cycles after the write lost", counter_name(counter), offset));
          if (marker < 0 && counted) fail($sformatf("%s: counted on top of the written value, with the %s %0d cycles before the write",
                                                    counter_name(counter), counter == CounterInvalid ? "INVALID header" : "AR", -marker));
          if (counted && stepped) fail($sformatf("%s: counted again at acceptance %0d cycles from the write, after a drop",
                                                 counter_name(counter), offset));
          if (!counted && !stepped) begin
            stepped = 1'b1;
            step_at = offset;
          end
          if (!counted) quiet++;
          if (marker < 0) marker_seen = 1'b1;
          if (stepped && marker_seen && quiet >= 3) break;
        end
      end
      if ((counter == CounterInvalid || counter == CounterLookups) && (!stepped || !marker_seen))
        fail($sformatf("%s: the sweep did not reach an event before the write", counter_name(counter)));
      $display("write meeting an event, %s, acceptance or handshake offset:counted%s", counter_name(counter), text);
      if (counter == CounterInvalid || counter == CounterLookups)
        $display("  %s: a job's event comes %0d cycles after its acceptance", counter_name(counter), -(step_at + 1));
    end
  endtask

  task automatic test_counters();
    axi_latency_min = 20;
    axi_latency_max = 80;
    counter_register_access();
    standard_references();
    counter_traffic();
    counter_cut_writes();
    counter_invalidate();
    counter_core_reset();

    // References 0 to 3 one tile column wide, as for the model cases, and 4 to 6 2048 wide
    for (int index = 0; index < 7; index++) begin
      bit column;
      column = index < 4;
      program_reference(index, column ? 8 : 2048, 1080, 1, 1, 34'(longint'(index + 1) <<< 20),
                        34'((longint'(index + 1) <<< 20) + (longint'(1) <<< 18)),
                        34'((longint'(index + 1) <<< 20) + (longint'(2) <<< 18)), column ? 1 : 256,
                        column ? 1 : 128, identity_model(0, 0));
    end
    counter_exact_steps();
    counter_wrap();
    counter_write_meets_event();
  endtask

  // MODEL AND COUNTERS
  // The model's checks take no simulated time, so the counters run after them in the same
  // simulation, which keeps the bench within twelve runs. Each part prints its own errors.
  task automatic test_model_counters();
    int previous_errors;
    previous_errors = errors;
    test_model();
    $display("model: %s, %0d errors", errors == previous_errors ? "pass" : "fail", errors - previous_errors);
    previous_errors = errors;
    test_counters();
    $display("counters: %s, %0d errors", errors == previous_errors ? "pass" : "fail", errors - previous_errors);
  endtask

  // RUN
  string  test = "workload";
  real    watchdog_us = 400.0;

  initial begin
    // Both resets are low from time 0, as at power-up, so that a run started with
    // +verilator+rand+reset+2 shows the design's assertions before any reset has acted.
    clocks.both_low();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    seed_random(seed);
    if (!$value$plusargs("test=%s", test)) test = "workload";
    show_jobs = $test$plusargs("show_jobs");
    errors += self_test();

    // Printed only, since nothing has been reset yet; a random start shows here.
    #0.1;
    $display("start state before the first clock edge: PRDATA %h PSLVERR %b", apb_prdata, apb_pslverr);
    both_resets();
    wait_cycles(2);
    $display("test %s seed %0d, clk %.3f ns, pclk %.3f ns from %.3f ns", test, seed, clocks.period_ns,
             clocks.pclk_period_ns, clocks.pclk_phase_ns);

    case (test)
      "workload":    test_workload();
      "directed":    test_directed();
      "planes":      test_planes();
      "collision":   test_collision();
      "cases":       test_cases();
      "errors":      test_errors();
      "invalidate":  test_invalidate();
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "reset_both":  test_reset_both();
      "stalls":      test_stalls();
      "model":       test_model();
      "model_counters": test_model_counters();
      default:       fail($sformatf("unknown test %s", test));
    endcase

    final_checks();
    $display("%0d jobs accepted, %0d completed, %0d dropped by reset; %0d windows, %0d flagged ERROR, %0d invalid headers",
             jobs_accepted, jobs_completed, jobs_dropped, windows_received, windows_flagged,
             invalid_headers);
    $display("AXI: %0d reads, at most %0d open, highest ARID %0d, %0d returned out of order",
             reads_total, max_reads_in_flight, highest_id, out_of_order_returns);
    $display("%0d jobs checked against round-robin dispatch, %0d core reset releases timed",
             round_robin_checked, core_releases_checked);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d bench errors", errors);
    end
    $finish;
  end

  initial begin
    #1;
    if ($test$plusargs("watchdog_us=")) void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog at %.0f us", watchdog_us));
    $display("BENCH FAIL watchdog");
    $error("watchdog at %.0f us", watchdog_us);
    $finish;
  end

  // Every job's windows came back once, in order, on one lane.
  task automatic final_checks();
    wait_jobs_done(20000, "end of test");
    if (handshakes_in_reset != 0) fail($sformatf("%0d handshakes while rst_n was low", handshakes_in_reset));
    if (jobs_accepted != jobs_completed + jobs_dropped) begin
      fail($sformatf("%0d jobs accepted but %0d completed and %0d dropped", jobs_accepted,
                     jobs_completed, jobs_dropped));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_open_tag[lane] >= 0) fail($sformatf("lane %0d ends inside job %0d", lane, lane_open_tag[lane]));
    end
    check_round_robin();
    counter_check_idle("end of test");
    if (counter_traffic_reads != 0) $display("counters: %0d reads during traffic checked", counter_traffic_reads);
  endtask

endmodule
