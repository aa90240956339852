`timescale 1ns / 1ps
module rfs_lane_tb;

  import rfs_pkg::*;
  import rfs_lane_tb_pkg::*;

  // CLOCK
  real  period_ns = 0.952;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // LANE PORTS
  logic         rst_n = 1'b0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [319:0] job_data = '0;
  logic         miss_valid;
  logic         miss_ready;
  logic [33:0]  miss_addr;
  logic [3:0]   miss_row;
  logic [1:0]   miss_column;
  logic         fill_valid;
  logic [33:0]  fill_addr;
  logic [3:0]   fill_row;
  logic [1:0]   fill_column;
  logic [511:0] fill_data;
  logic         fill_error;
  logic         invalidate = 1'b0;
  logic         idle;
  logic         win_valid;
  logic         win_ready = 1'b0;
  logic [159:0] win_data;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  rfs_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_data   (job_data),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_addr  (miss_addr),
    .miss_row   (miss_row),
    .miss_column (miss_column),
    .fill_valid (fill_valid),
    .fill_addr  (fill_addr),
    .fill_row   (fill_row),
    .fill_column (fill_column),
    .fill_data  (fill_data),
    .fill_error (fill_error),
    .invalidate (invalidate),
    .idle       (idle),
    .win_valid  (win_valid),
    .win_ready  (win_ready),
    .win_data   (win_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  rfs_lane_l2 u_l2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_addr  (miss_addr),
    .miss_row   (miss_row),
    .miss_column (miss_column),
    .fill_valid (fill_valid),
    .fill_addr  (fill_addr),
    .fill_row   (fill_row),
    .fill_column (fill_column),
    .fill_data  (fill_data),
    .fill_error (fill_error)
  );

  // BENCH STATE
  localparam int ResetCycles = 8;        // the specification's minimum for rst_n
  localparam int StallLimit = 20000;     // cycles without a window beat while one is owed
  localparam longint CycleLimit = 4000000;

  typedef struct packed {
    logic [159:0] data;
    logic [31:0]  job_number;
    logic [7:0]   tag;
    logic [2:0]   row;
    logic [2:0]   col;
    logic [4:0]   beat;
  } expect_t;

  string       test_name = "random";
  bit          verbose = 1'b0;
  int          seed = 1;
  logic [63:0] random_state = 64'h243F6A8885A308D3;
  longint      cycle = 0;

  lane_job_t   job_queue [$];
  lane_job_t   offered_job = '0;
  bit          offering = 1'b0;
  int          job_gap_percent = 0;
  int          window_ready_percent = 100;
  int          window_stall_permille = 0;  // chance per cycle that a long stall of win_ready starts
  int          window_stall_left = 0;
  int          reset_request = 0;
  int          reset_left = 0;
  bit          invalidate_request = 1'b0;
  bit          invalidate_cycle = 1'b0;
  bit          reset_seen = 1'b0;
  bit          previous_rst_n = 1'b1;     // no reset edge has passed before the first cycle

  expect_t     expected [$];
  longint      outstanding_accept [$];
  int          outstanding_beats [$];
  bit          window_stalled = 1'b0;
  logic [159:0] stalled_data = '0;
  longint      last_progress = 0;

  int          jobs_accepted = 0;
  int          windows_received = 0;
  int          beats_received = 0;
  int          error_windows = 0;
  int          invalid_windows = 0;
  int          resets_done = 0;
  int          invalidates_done = 0;
  int          tag_counter = 0;
  int          model_cases_reached = 0;
  int          windows_checked = 0;

  bit          measuring = 1'b0;
  longint      measure_first = -1;
  longint      measure_last = -1;
  int          measure_windows = 0;

  // JOB ACCEPTANCE
  // No window may put more than 4 tiles into one storage group, so no more than 4 into one
  // bank at 4 banks, or 8 at 2. Each bank then has at most that many lookups per window.
  function automatic void check_groups(lane_job_t job);
    place_t window [$];
    int groups [4];
    int banks [4];
    if (job.invalid) return;
    for (int row = 0; row <= int'(job.h8m1); row++) begin
      for (int col = 0; col <= int'(job.w8m1); col++) begin
        window.delete();
        window_places(job, row, col, window);
        foreach (groups[g]) groups[g] = 0;
        foreach (banks[b]) banks[b] = 0;
        foreach (window[index]) begin
          groups[rfs_ref_pkg::storage_group(window[index].tx, window[index].ty)]++;
          banks[l1_bank(window[index].tx, window[index].ty)]++;
        end
        foreach (groups[g]) begin
          if (groups[g] > 4 || banks[g] > 16 / l1_banks)
            bench_fail($sformatf("job tag %0d window row %0d col %0d puts %0d tiles in group %0d and %0d in bank %0d",
                                 job.tag, row, col, groups[g], g, banks[g], g));
        end
        windows_checked++;
      end
    end
  endfunction

  function automatic void accept_job(lane_job_t job);
    logic [159:0] beats [16];
    place_t places [$];
    int total;
    total = 0;
    for (int row = 0; row <= (job.invalid ? 0 : int'(job.h8m1)); row++) begin
      for (int col = 0; col <= (job.invalid ? 0 : int'(job.w8m1)); col++) begin
        window_beats(job, row, col, u_l2.generation, u_l2.error_tiles, beats);
        for (int beat = 0; beat < (job.invalid ? 1 : 16); beat++) begin
          expected.push_back('{data: beats[beat], job_number: 32'(jobs_accepted), tag: job.tag,
                               row: row[2:0], col: col[2:0], beat: beat[4:0]});
          total++;
        end
      end
    end
    job_places(job, places);
    foreach (places[index]) u_l2.needed[request_key(places[index].addr, places[index].tx, places[index].ty)] = 1'b1;
    check_groups(job);
    if (verbose)
      $display("cycle %0d: job %0d tag %0d accepted, %0d beats, %0d tiles, invalid %0d", cycle,
               jobs_accepted, job.tag, total, places.size(), job.invalid);
    outstanding_accept.push_back(cycle);
    outstanding_beats.push_back(total);
    jobs_accepted++;
  endfunction

  // WINDOW CHECK
  function automatic string header_text(logic [159:0] header);
    return $sformatf("tag %0d col %0d row %0d invalid %0d error %0d last %0d plane %0d ref %0d alpha %0d beta %0d gamma %0d delta %0d sx4 %0d sy4 %0d rest %h/%h",
                     header[7:0], header[10:8], header[13:11], header[14], header[15], header[16],
                     header[18:17], header[21:19], $signed(header[47:32]), $signed(header[63:48]),
                     $signed(header[79:64]), $signed(header[95:80]), header[111:96], header[127:112],
                     header[31:22], header[159:128]);
  endfunction

  function automatic void check_beat(logic [159:0] data);
    expect_t want;
    string text;
    int shown;
    if (expected.size() == 0)
      bench_fail($sformatf("window beat %h in cycle %0d with no window owed", data, cycle));
    want = expected.pop_front();
    if (data !== want.data) begin
      text = $sformatf("job %0d (tag %0d) window row %0d col %0d beat %0d differs in cycle %0d",
                       want.job_number, want.tag, want.row, want.col, want.beat, cycle);
      if (want.beat == 0) begin
        text = {text, "\n  expected ", header_text(want.data), "\n  received ", header_text(data)};
      end else begin
        shown = 0;
        for (int k = 0; k < 16; k++) begin
          if (data[10 * k +: 10] !== want.data[10 * k +: 10] && shown < 6) begin
            text = {text, $sformatf("\n  sample %0d expected %0d received %0d", k,
                                    want.data[10 * k +: 10], data[10 * k +: 10])};
            shown++;
          end
        end
      end
      bench_fail(text);
    end
    beats_received++;
    if (want.beat == 0) begin
      windows_received++;
      if (data[15]) error_windows++;
      if (data[14]) invalid_windows++;
      if (measuring) begin
        if (measure_first < 0) measure_first = cycle;
        measure_windows++;
      end
    end
    if (measuring) measure_last = cycle;
    outstanding_beats[0]--;
    if (outstanding_beats[0] == 0) begin
      void'(outstanding_beats.pop_front());
      void'(outstanding_accept.pop_front());
    end
    last_progress = cycle;
  endfunction

  function automatic void flush_expected();
    expected.delete();
    outstanding_accept.delete();
    outstanding_beats.delete();
    offering = 1'b0;
  endfunction

  function automatic logic [319:0] noise_job();
    logic [319:0] data;
    for (int word = 0; word < 10; word++) data[32 * word +: 32] = next_random(random_state);
    return data;
  endfunction

  // BENCH CYCLE
  // Samples the ports of the cycle that ends at this edge and drives the next one.
  always @(posedge clk) begin
    if (rst_n) begin
      if (reset_seen && $isunknown({job_ready, win_valid, idle}))
        bench_fail($sformatf("job_ready, win_valid or idle unknown in cycle %0d", cycle));

      if (job_valid && job_ready) begin
        accept_job(offered_job);
        offering = 1'b0;
      end

      if (window_stalled && (win_valid !== 1'b1 || win_data !== stalled_data))
        bench_fail($sformatf("win_valid or win_data changed while win_ready was low, cycle %0d", cycle));
      if (win_valid && win_ready) check_beat(win_data);
      window_stalled = win_valid === 1'b1 && !win_ready;
      stalled_data = win_data;

      if (idle === 1'b1 && previous_rst_n) begin
        if (outstanding_accept.size() > 0 && outstanding_accept[0] <= cycle - 2)
          bench_fail($sformatf("idle high in cycle %0d with %0d beats of job %0d owed", cycle,
                               outstanding_beats[0], jobs_accepted - outstanding_beats.size()));
        if (u_l2.pending.size() > 0)
          bench_fail($sformatf("idle high in cycle %0d with %0d requests unanswered", cycle,
                               u_l2.pending.size()));
      end
      if (invalidate_cycle && idle !== 1'b1)
        bench_fail($sformatf("idle fell in the cycle of the invalidate pulse, cycle %0d", cycle));

      if (outstanding_beats.size() == 0) last_progress = cycle;
      if (cycle - last_progress > StallLimit)
        bench_fail($sformatf("no window beat for %0d cycles with %0d beats owed (cycle %0d)",
                             StallLimit, expected.size(), cycle));
    end else begin
      window_stalled = 1'b0;
      last_progress = cycle;
      if (!previous_rst_n && (job_ready !== 1'b0 || win_valid !== 1'b0 || miss_valid !== 1'b0))
        bench_fail($sformatf("job_ready %b win_valid %b miss_valid %b in reset, cycle %0d",
                             job_ready, win_valid, miss_valid, cycle));
    end
    if (cycle > CycleLimit) bench_fail($sformatf("watchdog at cycle %0d", cycle));
    previous_rst_n = rst_n;
    invalidate_cycle = 1'b0;

    // Reset
    if (reset_left == 0 && reset_request > 0) begin
      reset_left = reset_request;
      reset_request = 0;
      flush_expected();
      // The responder clears its own state once it sees rst_n low, after this cycle's request.
      u_l2.generation++;
      resets_done++;
      if (verbose) $display("cycle %0d: reset for %0d cycles", cycle, reset_left);
    end
    if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left--;
      reset_seen = 1'b1;
      job_valid <= next_random(random_state) % 2 == 0;
      job_data <= noise_job();
      win_ready <= next_random(random_state) % 2 == 0;
      invalidate <= 1'b0;
    end else begin
      rst_n <= 1'b1;

      // Invalidate pulse, only while the lane is idle and owes nothing
      invalidate <= 1'b0;
      if (invalidate_request && rst_n && previous_rst_n && !offering && idle === 1'b1 &&
          outstanding_beats.size() == 0 && u_l2.pending.size() == 0) begin
        invalidate <= 1'b1;
        invalidate_request = 1'b0;
        invalidate_cycle = 1'b1;
        u_l2.clear_caches();
        invalidates_done++;
        if (verbose) $display("cycle %0d: invalidate", cycle);
      end

      // Job offer
      if (!offering && !invalidate_request && !invalidate_cycle && job_queue.size() > 0 &&
          (!rst_n || invalidate === 1'b1 || int'(next_random(random_state) % 100) >= job_gap_percent)) begin
        offered_job = job_queue.pop_front();
        offering = 1'b1;
      end
      job_valid <= offering;
      job_data <= offering ? offered_job : noise_job();

      if (window_stall_left == 0 && int'(next_random(random_state) % 1000) < window_stall_permille)
        window_stall_left = random_range(random_state, 20, 300);
      if (window_stall_left > 0) begin
        win_ready <= 1'b0;
        window_stall_left--;
      end else begin
        win_ready <= int'(next_random(random_state) % 100) < window_ready_percent;
      end
    end
    cycle++;
  end

  // SEQUENCE HELPERS
  task automatic tick(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic void send(lane_job_t job);
    job_queue.push_back(job);
  endfunction

  function automatic int next_tag();
    tag_counter++;
    return tag_counter % 256;
  endfunction

  task automatic drain(string what);
    longint start;
    start = cycle;
    while (!(job_queue.size() == 0 && !offering && outstanding_beats.size() == 0 &&
             u_l2.pending.size() == 0 && idle === 1'b1 && rst_n && reset_left == 0 &&
             reset_request == 0)) begin
      @(negedge clk);
      if (cycle - start > 400000)
        bench_fail($sformatf("%s did not finish: %0d jobs queued, %0d beats owed, %0d requests open, idle %b",
                             what, job_queue.size(), expected.size(), u_l2.pending.size(), idle));
    end
  endtask

  task automatic invalidate_caches();
    drain("work before the invalidate");
    invalidate_request = 1'b1;
    while (invalidate_request) @(negedge clk);
  endtask

  task automatic reset_lane(int cycles);
    reset_request = cycles;
    while (reset_request != 0 || reset_left != 0) @(negedge clk);
  endtask

  // REFERENCES
  function automatic reference_t make_reference(int width, int height, bit subx, bit suby,
                                                tile_t base, int extra_stride);
    reference_t reference;
    int chroma_width, chroma_height;
    reference = '0;
    reference.width = width[12:0];
    reference.height = height[12:0];
    reference.subx = subx;
    reference.suby = suby;
    chroma_width = (width + subx) >> subx;
    chroma_height = (height + suby) >> suby;
    reference.luma_stride = 12'(((width + 7) >> 3) + extra_stride);
    reference.chroma_stride = 12'(((chroma_width + 7) >> 3) + extra_stride);
    reference.base[0] = base;
    reference.base[1] = base + 34'(longint'(reference.luma_stride) * ((height + 3) >> 2) + 77);
    reference.base[2] = reference.base[1] + 34'(longint'(reference.chroma_stride) * ((chroma_height + 3) >> 2) + 5);
    return reference;
  endfunction

  function automatic tile_t random_tile();
    tile_t tile;
    tile[31:0] = next_random(random_state);
    tile[33:32] = 2'(next_random(random_state));
    return tile;
  endfunction

  function automatic reference_t random_reference();
    int width, height, kind, extra_stride;
    bit subx, suby;
    tile_t base;
    kind = random_range(random_state, 0, 9);
    case (kind)
      0, 1, 2: begin width = 1920; height = 1080; end
      3, 4: begin width = 2048; height = 1152; end
      5: begin width = random_range(random_state, 1, 40); height = random_range(random_state, 1, 40); end
      6: begin width = 8191; height = random_range(random_state, 1, 8191); end
      default: begin width = random_range(random_state, 16, 4096); height = random_range(random_state, 16, 2304); end
    endcase
    subx = random_range(random_state, 0, 3) != 0;
    suby = subx && random_range(random_state, 0, 2) != 0;
    base = random_tile();
    extra_stride = 0;
    if (random_range(random_state, 0, 3) == 0) extra_stride = random_range(random_state, 0, 40);
    return make_reference(width, height, subx, suby, base, extra_stride);
  endfunction

  // RANDOM JOBS
  // A valid job on the reference, its block inside the plane or up to margin samples past it,
  // moved by up to displacement samples and sheared by up to shear / 65536.
  function automatic lane_job_t random_job(reference_t reference, int max_size8, int margin,
                                           int displacement, int shear);
    lane_job_t job;
    warp_t warp;
    int plane, plane_width, plane_height, w8m1, h8m1, x, y, dx, dy, ref_index;
    int shear2, shear3, shear4, shear5;
    bit subx, suby;
    plane = random_range(random_state, 0, 3);
    if (plane == 3) plane = 0;
    subx = plane != 0 && reference.subx;
    suby = plane != 0 && reference.suby;
    plane_width = (int'(reference.width) + subx) >> subx;
    plane_height = (int'(reference.height) + suby) >> suby;
    for (int attempt = 0; attempt < 100; attempt++) begin
      w8m1 = random_range(random_state, 0, max_size8 - 1);
      h8m1 = random_range(random_state, 0, max_size8 - 1);
      x = random_range(random_state, 0, plane_width + margin);
      y = random_range(random_state, 0, plane_height + margin);
      x = x > 8191 ? 8191 : x;
      y = y > 8191 ? 8191 : y;
      dx = random_range(random_state, -displacement, displacement);
      dy = random_range(random_state, -displacement, displacement);
      shear2 = random_range(random_state, -shear, shear);
      shear3 = random_range(random_state, -shear, shear);
      shear4 = random_range(random_state, -shear, shear);
      shear5 = random_range(random_state, -shear, shear);
      ref_index = random_range(random_state, 0, 6);
      warp = shift_warp(x, y, w8m1, h8m1, subx, suby, dx, dy, shear2, shear3, shear4, shear5);
      job = make_job(reference, ref_index, plane, next_tag(), x, y, w8m1, h8m1, warp);
      if (!job.invalid) return job;
    end
    bench_fail("no valid random job found");
    return job;
  endfunction

  // An invalid job: only TAG, REF, PLANE and INVALID mean anything, the rest is noise.
  function automatic lane_job_t invalid_job();
    lane_job_t job;
    job = lane_job_t'(noise_job());
    job.tag = 8'(next_tag());
    job.invalid = 1'b1;
    return job;
  endfunction

  function automatic lane_job_t place_job(reference_t reference, int plane, int x, int y,
                                          int w8m1, int h8m1, int dx, int dy);
    bit subx, suby;
    subx = plane != 0 && reference.subx;
    suby = plane != 0 && reference.suby;
    return make_job(reference, plane + 1, plane, next_tag(), x, y, w8m1, h8m1,
                    shift_warp(x, y, w8m1, h8m1, subx, suby, dx, dy, 0, 0, 0, 0));
  endfunction

  function automatic lane_job_t retag(lane_job_t job);
    job.tag = 8'(next_tag());
    return job;
  endfunction

  // True when no two of the tile positions share an L1 line.
  function automatic bit fits_l1(place_t places [$]);
    bit used [256];
    foreach (used[line]) used[line] = 1'b0;
    foreach (places[index]) begin
      if (used[l1_line(places[index])]) return 1'b0;
      used[l1_line(places[index])] = 1'b1;
    end
    return 1'b1;
  endfunction

  function automatic void add_tiles(lane_job_t job, inout tile_t tiles [$]);
    job_tiles(job, tiles);
  endfunction

  function automatic void add_places(lane_job_t job, inout place_t places [$]);
    job_places(job, places);
  endfunction

  // HIT THROUGHPUT
  // Any area of 32x8 tiles fills the 256 L1 lines one to one, so jobs whose tiles stay in
  // such an area of a 1920-wide plane hit on every pass after the first. The area starts off
  // every alignment and crosses a multiple of 32 columns and of 8 rows.
  localparam int HitColumn = 101;
  localparam int HitRow = 41;

  task automatic test_hit();
    reference_t reference;
    lane_job_t jobs [$];
    lane_job_t job;
    tile_t tiles [$];
    place_t places [$];
    place_t job_area [$];
    int sizes [8][2] = '{'{0, 0}, '{1, 1}, '{3, 1}, '{7, 1}, '{1, 0}, '{3, 0}, '{0, 1}, '{2, 1}};
    int w8m1, h8m1, x, y, requests_before, windows, attempts;
    int dx, dy, shear2, shear3, shear4, shear5;
    bit in_area;
    real figure;
    reference = make_reference(1920, 1080, 1'b0, 1'b0, 34'h1_2345_6700, 0);
    if (reference.luma_stride != 240) bench_fail("the 1920-wide plane does not have a stride of 240 tiles");
    windows = 0;
    for (int index = 0; index < 24; index++) begin
      w8m1 = sizes[index % 8][0];
      h8m1 = sizes[index % 8][1];
      attempts = 0;
      do begin
        x = random_range(random_state, 8 * HitColumn + 8, 8 * HitColumn + 248 - 8 * (w8m1 + 1));
        y = random_range(random_state, 4 * HitRow + 4, 4 * HitRow + 28 - 8 * (h8m1 + 1));
        dx = random_range(random_state, -4, 4);
        dy = random_range(random_state, -2, 2);
        shear2 = random_range(random_state, -400, 400);
        shear3 = random_range(random_state, -400, 400);
        shear4 = random_range(random_state, -400, 400);
        shear5 = random_range(random_state, -400, 400);
        job = make_job(reference, index % 7, 0, next_tag(), x, y, w8m1, h8m1,
                       shift_warp(x, y, w8m1, h8m1, 1'b0, 1'b0, dx, dy, shear2, shear3, shear4, shear5));
        job_area.delete();
        add_places(job, job_area);
        in_area = !job.invalid;
        foreach (job_area[tile]) begin
          if (job_area[tile].tx < HitColumn || job_area[tile].tx >= HitColumn + 32 ||
              job_area[tile].ty < HitRow || job_area[tile].ty >= HitRow + 8)
            in_area = 1'b0;
        end
        attempts++;
        if (attempts > 1000) bench_fail("no hit job found inside the 32x8-tile area");
      end while (!in_area);
      jobs.push_back(job);
      add_tiles(job, tiles);
      add_places(job, places);
      windows += window_count(job);
    end
    if (!fits_l1(places)) bench_fail("the hit workload does not fit the L1");
    $display("hit workload: %0d jobs, %0d windows, %0d tiles", jobs.size(), windows, tiles.size());

    u_l2.set_latency(7, 7);
    window_ready_percent = 100;
    job_gap_percent = 0;
    foreach (jobs[index]) send(jobs[index]);
    drain("the first pass");

    requests_before = u_l2.requests;
    measuring = 1'b1;
    foreach (jobs[index]) send(retag(jobs[index]));
    drain("the measured pass");
    measuring = 1'b0;
    if (u_l2.requests != requests_before)
      bench_fail($sformatf("%0d requests in the pass that should hit", u_l2.requests - requests_before));
    figure = real'(measure_last - measure_first + 1) / real'(measure_windows);
    $display("measured pass: %0d windows in %0d cycles", measure_windows, measure_last - measure_first + 1);
    $display("FIGURE hit_cycles_per_window %0.2f", figure);
    if (figure > 16.0) bench_fail("more than 16 cycles per window on L1 hits");

    window_ready_percent = 60;
    job_gap_percent = 30;
    foreach (jobs[index]) send(retag(jobs[index]));
    drain("the pass under back-pressure");
    if (u_l2.requests != requests_before) bench_fail("requests in the pass under back-pressure");
  endtask

  // MISSES TO MEMORY
  task automatic test_miss();
    reference_t references [3];
    reference_t tiny;
    lane_job_t square;
    int first_requests, tx0, tx1, ty0, ty1;

    // Look-ahead: six one-window jobs on planes of a single tile, with every fill held, must
    // have the streaming window and at least four more asked for.
    u_l2.hold_fills = 1'b1;
    u_l2.set_latency(100, 100);
    for (int index = 0; index < 6; index++) begin
      tiny = make_reference(8, 4, 1'b0, 1'b0, 34'h0_0D00_0000 + 34'(977 * index), 0);
      send(place_job(tiny, 0, 0, 0, 0, 0, 0, 0));
    end
    tick(300);
    first_requests = u_l2.held_count();
    $display("look-ahead: %0d of 6 one-tile windows asked for with no fill back", first_requests);
    if (first_requests < 5) bench_fail("the lane looks ahead fewer than four windows");
    u_l2.hold_fills = 1'b0;
    u_l2.release_held(u_l2.cycle + 1, 3, 1'b0);
    drain("the look-ahead jobs");

    // Three one-tile windows fill the buffers, and the walker reads a fourth window of 3x3
    // tiles on a plane of three tile columns and rows, well within its limit of six entries
    // in each bank. All 12 tiles must be asked for, the corner tile of the third row too.
    u_l2.hold_fills = 1'b1;
    for (int index = 0; index < 3; index++) begin
      tiny = make_reference(8, 4, 1'b0, 1'b0, 34'h0_0D10_0000 + 34'(977 * index), 0);
      send(place_job(tiny, 0, 0, 0, 0, 0, 0, 0));
    end
    tiny = make_reference(24, 12, 1'b0, 1'b0, 34'h0_0D20_0000, 0);
    square = place_job(tiny, 0, 8, 0, 0, 0, 0, 0);
    window_rectangle(square, 0, 0, tx0, tx1, ty0, ty1);
    if (tx1 - tx0 != 2 || ty1 - ty0 != 2) bench_fail("the walked window does not cover 3x3 tiles");
    send(square);
    tick(300);
    first_requests = u_l2.held_count();
    $display("look-ahead: %0d of 12 tiles asked for with no fill back, 9 of them by the walker", first_requests);
    if (first_requests != 12) bench_fail("the look-ahead leaves tiles of a 3x3-tile window");
    u_l2.hold_fills = 1'b0;
    u_l2.release_held(u_l2.cycle + 1, 3, 1'b0);
    drain("the look-ahead of a 3x3-tile window");

    references[0] = make_reference(1920, 1080, 1'b1, 1'b1, 34'h0_1000_0000, 0);
    references[1] = make_reference(2048, 1152, 1'b1, 1'b1, 34'h2_3450_0000, 0);
    references[2] = random_reference();
    u_l2.set_latency(100, 200);
    u_l2.ready_percent = 80;
    u_l2.stall_permille = 3;
    window_ready_percent = 85;
    window_stall_permille = 2;
    job_gap_percent = 20;
    for (int index = 0; index < 36; index++)
      send(random_job(references[index % 3], index % 9 == 8 ? 8 : 4, 16, 48, 2000));
    drain("the miss jobs");
    $display("miss run: %0d windows in %0d cycles, at most %0d requests open", windows_received, cycle,
             u_l2.most_pending);
  endtask

  // FILL MEETS LOOKUP
  // The first lookup of each tile misses and later windows look the same tiles up. Each trial
  // moves every fill one cycle later against those lookups, so across the sweep a fill meets a
  // later lookup of its tile in every cycle from well before to well after it.
  task automatic test_collide();
    reference_t reference;
    lane_job_t trial [$];
    tile_t tiles [$];
    place_t places [$];
    int x, y, requests_before;
    int column, row, w8m1, h8m1, dx, dy;
    reference = make_reference(1920, 1080, 1'b1, 1'b1, 34'h0_4000_1234, 0);
    // A place where every window covers 3x5 tiles and all trials' tiles have lines of their own
    x = 8 * 29 + 5;
    y = 4 * 20 + 1;
    do begin
      x += 8;
      places.delete();
      add_places(place_job(reference, 0, x, y, 1, 1, 0, 0), places);
      add_places(place_job(reference, 0, x + 8, y + 8, 0, 0, 0, 0), places);
    end while (!fits_l1(places) && x < 1800);
    if (!fits_l1(places)) bench_fail("no place for the collision trials");
    u_l2.ready_percent = 100;
    u_l2.shuffle = 1'b0;
    window_ready_percent = 100;
    job_gap_percent = 0;

    // The protocol model's lane cases at their exact cycles
    case_fill_beside_hit(reference, 8 * 60 + 3, 4 * 60 + 3);
    case_lookup_around_fill(reference, 8 * 100 + 3, 4 * 100 + 3);
    $display("model cases reached: %0d of 11", model_cases_reached);
    if (model_cases_reached != 11) bench_fail("a model case was not reached");
    for (int latency = 6; latency <= 62; latency++) begin
      invalidate_caches();
      u_l2.set_latency(latency, latency);
      trial.delete();
      tiles.delete();
      case (latency % 3)
        0: begin
          for (int copy = 0; copy < 5; copy++) trial.push_back(place_job(reference, 0, x, y, 0, 0, 0, 0));
        end
        1: begin
          trial.push_back(place_job(reference, 0, x, y, 1, 1, 0, 0));
          trial.push_back(place_job(reference, 0, x, y, 0, 0, 0, 0));
          trial.push_back(place_job(reference, 0, x + 8, y + 8, 0, 0, 0, 0));
        end
        default: begin
          trial.push_back(place_job(reference, 0, x, y, 0, 0, 0, 0));
          trial.push_back(place_job(reference, 0, x + 8, y, 0, 0, 0, 0));
          trial.push_back(place_job(reference, 0, x, y, 0, 0, 0, 0));
          trial.push_back(place_job(reference, 0, x, y + 8, 0, 0, 0, 0));
          trial.push_back(place_job(reference, 0, x, y, 0, 0, 0, 0));
        end
      endcase
      places.delete();
      foreach (trial[index]) add_tiles(trial[index], tiles);
      foreach (trial[index]) add_places(trial[index], places);
      if (!fits_l1(places)) bench_fail("collision trial tiles share L1 lines");
      requests_before = u_l2.requests;
      foreach (trial[index]) send(trial[index]);
      drain("a collision trial");
      if (u_l2.requests - requests_before != tiles.size())
        bench_fail($sformatf("latency %0d: %0d requests for %0d tiles", latency,
                             u_l2.requests - requests_before, tiles.size()));
    end

    // Fills held and then sent back to back, one bank at a time, while later windows look up.
    invalidate_caches();
    u_l2.hold_fills = 1'b1;
    u_l2.ready_percent = 90;
    window_ready_percent = 90;
    for (int index = 0; index < 40; index++) begin
      column = random_range(random_state, 0, 12);
      row = random_range(random_state, 0, 10);
      w8m1 = random_range(random_state, 0, 3);
      h8m1 = random_range(random_state, 0, 1);
      dx = random_range(random_state, -3, 3);
      dy = random_range(random_state, -3, 3);
      send(place_job(reference, index % 3, x + 8 * column, y + 4 * row, w8m1, h8m1, dx, dy));
    end
    while (job_queue.size() > 0 || offering || outstanding_beats.size() > 0 || u_l2.pending.size() > 0) begin
      tick(random_range(random_state, 3, 40));
      u_l2.release_held(u_l2.cycle + 1, 1, 1'b1);
    end
    u_l2.hold_fills = 1'b0;
    drain("the fill bursts");

    case_bank_meeting(reference, 8 * 120 + 1, 4 * 150 + 1);
    case_issue_cycles(reference, 8 * 140 + 5, 4 * 170 + 1);
  endtask

  // DEMAND, LOOK-AHEAD AND FILL IN ONE BANK
  // Job P waits on its 15 fills while job B hits in every bank and the look-ahead reads jobs
  // R1 to R3. P's fills are then sent one a cycle, bank by bank, from a start that moves one
  // cycle per trial, so that a fill waits in F for a bank in which a demand hit and a
  // look-ahead lookup are due, in each bank in turn. Every tile is asked for exactly once.
  task automatic case_bank_meeting(reference_t reference, int x, int y);
    lane_job_t waiting, hitting;
    lane_job_t ahead [3];
    place_t places [$];
    place_t waiting_places [$];
    place_t hit_places [$];
    int bank;
    longint start;
    waiting = place_job(reference, 0, x, y, 0, 0, 0, 0);
    hitting = place_job(reference, 0, x + 24, y, 0, 0, 0, 0);
    foreach (ahead[index]) ahead[index] = place_job(reference, 0, x + 48 + 24 * index, y, 0, 0, 0, 0);
    add_places(waiting, waiting_places);
    add_places(waiting, places);
    add_places(hitting, places);
    add_places(hitting, hit_places);
    foreach (ahead[index]) add_places(ahead[index], places);
    if (waiting_places.size() != 15) bench_fail("the waiting window of the bank meeting does not cover 3x5 tiles");
    if (!fits_l1(places)) bench_fail("the bank meeting tiles share L1 lines");
    u_l2.ready_percent = 100;
    u_l2.shuffle = 1'b0;
    window_ready_percent = 100;
    job_gap_percent = 0;
    for (int offset = 0; offset < 32; offset++) begin
      invalidate_caches();
      u_l2.hold_fills = 1'b0;
      u_l2.set_latency(7, 7);
      send(retag(hitting));
      drain("the hits of the bank meeting");
      u_l2.clear_log();
      u_l2.hold_fills = 1'b1;
      send(retag(waiting));
      wait_held(15, "the waiting window of the bank meeting");
      send(retag(hitting));
      foreach (ahead[index]) send(retag(ahead[index]));
      start = u_l2.cycle + 6 + offset;
      for (bank = 0; bank < l1_banks; bank++) begin
        foreach (waiting_places[index]) begin
          if (l1_bank(waiting_places[index].tx, waiting_places[index].ty) == bank) begin
            u_l2.release_tile(waiting_places[index].addr, start);
            start++;
          end
        end
      end
      tick(80);
      u_l2.hold_fills = 1'b0;
      u_l2.release_held(u_l2.cycle + 1, 1, 1'b1);
      drain("the bank meeting");
      foreach (places[index]) begin
        if (x_requests(places[index].addr) != (place_listed(places[index], hit_places) ? 0 : 1))
          bench_fail($sformatf("bank meeting, start %0d: tile %h asked for %0d times", offset,
                               places[index].addr, x_requests(places[index].addr)));
      end
    end
    $display("bank meeting: 32 trials, fills of all %0d banks against demand hits and look-ahead", l1_banks);
  endtask

  // MODEL CASES 8 AND 9
  // The lane's lookups are not visible at its ports, so each case is first run with its
  // lookup missing and making a request, which appears five cycles after the lookup's Q
  // cycle. The case itself then repeats that run cycle for cycle up to the fill it aims.
  localparam int RequestAfterQ = 5;      // Q, R, W, then miss_valid three cycles after W

  task automatic wait_held(int count, string what);
    longint start;
    start = cycle;
    while (u_l2.held_count() < count) begin
      tick(1);
      if (cycle - start > 2000) bench_fail($sformatf("%s: %0d of %0d requests held", what, u_l2.held_count(), count));
    end
  endtask

  function automatic tile_t slot_tile(lane_job_t job, int slot);
    rfs_ref_pkg::tile_list_t list;
    list = rfs_ref_pkg::window_tiles(job, 0, 0);
    return list.tile[slot];
  endfunction

  function automatic place_t slot_place(lane_job_t job, int slot);
    place_t places [$];
    window_places(job, 0, 0, places);
    return places[slot];
  endfunction

  function automatic int slot_count(lane_job_t job);
    rfs_ref_pkg::tile_list_t list;
    list = rfs_ref_pkg::window_tiles(job, 0, 0);
    return list.count;
  endfunction

  function automatic int x_requests(tile_t tile);
    return u_l2.request_count_of.exists(tile) ? u_l2.request_count_of[tile] : 0;
  endfunction

  // Case 9. Three copies of job one fill every window buffer and wait for their fills, so the
  // look-ahead asks for job four's tiles. Those come back at once except X, which returns in
  // port cycle start + fill_at, or at once with an error when fill_at is negative. From start
  // on, job one's fills arrive one a cycle, window one streams, and window four's demand
  // lookups begin. Gives X's requests after start and the last one's cycle from start.
  task automatic lookup_round(lane_job_t first_job, lane_job_t fourth_job, tile_t x_tile, int fill_at,
                              output int new_requests, output longint request_at);
    tile_t first_tiles [$];
    tile_t fourth_tiles [$];
    longint start;
    int count_before;
    add_tiles(first_job, first_tiles);
    add_tiles(fourth_job, fourth_tiles);
    invalidate_caches();
    u_l2.clear_log();
    u_l2.hold_fills = 1'b1;
    if (fill_at < 0) u_l2.error_once.push_back(x_tile);
    for (int copy = 0; copy < 3; copy++) send(retag(first_job));
    send(retag(fourth_job));
    wait_held(first_tiles.size() + fourth_tiles.size(), "look-ahead of window four");
    tick(30);
    foreach (fourth_tiles[index]) begin
      if (fourth_tiles[index] != x_tile || fill_at < 0) u_l2.release_tile(fourth_tiles[index], u_l2.cycle + 2 + index);
    end
    tick(40);
    u_l2.hold_fills = 1'b0;
    start = u_l2.cycle + 2;
    count_before = x_requests(x_tile);
    foreach (first_tiles[index]) u_l2.release_tile(first_tiles[index], start + index);
    if (fill_at >= 0) u_l2.release_tile(x_tile, start + fill_at);
    drain("a lookup around its fill");
    if (fill_at >= 0 && u_l2.fill_cycle_of[x_tile] != start + fill_at)
      bench_fail($sformatf("case 9: the fill of X left in cycle %0d, not %0d", u_l2.fill_cycle_of[x_tile] - start, fill_at));
    new_requests = x_requests(x_tile) - count_before;
    request_at = new_requests > 0 ? u_l2.request_cycle_of[x_tile] - start : -1;
  endtask

  task automatic case_lookup_around_fill(reference_t reference, int x, int y);
    lane_job_t first_job, fourth_job;
    place_t places [$];
    tile_t x_tile;
    int offsets [4] = '{0, 1, 3, 4};
    int new_requests, lookup_at, fill_at;
    longint request_at;
    first_job = place_job(reference, 0, x, y, 0, 0, 0, 0);
    fourth_job = place_job(reference, 0, x + 160, y + 80, 0, 0, 0, 0);
    add_places(first_job, places);
    add_places(fourth_job, places);
    if (!fits_l1(places)) bench_fail("case 9: the tiles share L1 lines");
    x_tile = slot_tile(fourth_job, slot_count(fourth_job) / 2);
    u_l2.set_latency(7, 7);
    for (int error = 0; error < 2; error++) begin
      foreach (offsets[index]) begin
        // X's lookup missing after an early error fill gives its Q cycle
        lookup_round(first_job, fourth_job, x_tile, -1, new_requests, request_at);
        if (new_requests != 1) bench_fail($sformatf("case 9: window four's lookup of X made %0d requests", new_requests));
        lookup_at = int'(request_at) - RequestAfterQ;
        // A fill entering Q holds the lookup that would enter with it and every one behind it
        fill_at = lookup_at - (offsets[index] < 2 ? offsets[index] : offsets[index] - 1);

        if (error && offsets[index] < 2) u_l2.error_tiles.push_back(x_tile);
        if (error && offsets[index] > 2) u_l2.error_once.push_back(x_tile);
        lookup_round(first_job, fourth_job, x_tile, fill_at, new_requests, request_at);
        u_l2.error_tiles.delete();
        u_l2.error_once.delete();
        $display("case 9: %s fill of X in F = %0d, lookup in Q at F + %0d, %0d new requests%s",
                 error ? "error" : "OKAY", fill_at, offsets[index], new_requests,
                 new_requests > 0 ? $sformatf(" in F + %0d", request_at - fill_at) : "");
        if (error && offsets[index] > 2) begin
          if (new_requests != 1 || request_at != fill_at + offsets[index] + RequestAfterQ)
            bench_fail($sformatf("case 9: after an error fill in F, the lookup in F + %0d made %0d requests, the last in F + %0d",
                                 offsets[index], new_requests, request_at - fill_at));
        end else if (new_requests != 0) begin
          bench_fail($sformatf("case 9: the lookup in F + %0d made a second request for X", offsets[index]));
        end
        model_cases_reached++;
      end
    end
  endtask

  // Case 8. A prefix job caches window two's tiles, B included unless B's fill is an error.
  // Window one then waits for its tiles, A first, and window two's job follows 40 cycles
  // later, so that A's fill can reach any of window two's lookups.
  // A's fill leaves in port cycle start + fill_at, or after window two when fill_at is
  // negative. Gives B's requests after start and the last one's cycle from start.
  task automatic beside_round(lane_job_t first_job, lane_job_t second_job, tile_t a_tile, tile_t b_tile,
                              bit cache_b, int fill_at, output int new_requests, output longint request_at);
    longint start;
    invalidate_caches();
    u_l2.clear_log();
    u_l2.hold_fills = 1'b0;
    if (!cache_b) u_l2.error_tiles.push_back(b_tile);
    send(retag(second_job));
    drain("the prefix of case 8");
    u_l2.error_tiles.delete();
    u_l2.clear_log();

    u_l2.hold_fills = 1'b1;
    start = u_l2.cycle;
    send(retag(first_job));
    tick(40);
    send(retag(second_job));
    if (!u_l2.request_cycle_of.exists(a_tile)) bench_fail("case 8: no request for A before window two");
    if (fill_at >= 0) u_l2.release_tile(a_tile, start + fill_at);
    tick(120);
    u_l2.hold_fills = 1'b0;
    u_l2.release_held(u_l2.cycle + 2, 1, 1'b0);
    drain("a fill beside a demand hit");
    if (fill_at >= 0 && u_l2.fill_cycle_of[a_tile] != start + fill_at)
      bench_fail($sformatf("case 8: the fill of A left in cycle %0d, not %0d", u_l2.fill_cycle_of[a_tile] - start, fill_at));
    new_requests = x_requests(b_tile);
    request_at = new_requests > 0 ? u_l2.request_cycle_of[b_tile] - start : -1;
  endtask

  task automatic case_fill_beside_hit(reference_t reference, int x, int y);
    lane_job_t first_job, second_job;
    place_t places [$];
    place_t a_place, b_place;
    tile_t a_tile, b_tile;
    int new_requests, lookup_at, fill_at, found;
    longint request_at;
    // Window one's first tile in bank 0 and window two's last tile in bank 1
    found = 0;
    for (int step = 0; step < 200 && !found; step++) begin
      first_job = place_job(reference, 0, x + 8 * (step / 4), y, 0, 0, 0, 0);
      second_job = place_job(reference, 0, x + 8 * (step / 4) + 400 + 8 * (step % 4), y + 40, 0, 0, 0, 0);
      places.delete();
      add_places(first_job, places);
      add_places(second_job, places);
      a_place = slot_place(first_job, 0);
      b_place = slot_place(second_job, slot_count(second_job) - 1);
      a_tile = a_place.addr;
      b_tile = b_place.addr;
      found = fits_l1(places) && l1_bank(a_place.tx, a_place.ty) == 0 && l1_bank(b_place.tx, b_place.ty) == 1;
    end
    if (!found) bench_fail("case 8: no place with A in bank 0 and B in bank 1");
    u_l2.set_latency(7, 7);
    for (int shift = -1; shift <= 1; shift++) begin
      // B's lookup missing, with A held, gives its Q cycle
      beside_round(first_job, second_job, a_tile, b_tile, 1'b0, -1, new_requests, request_at);
      if (new_requests != 1) bench_fail($sformatf("case 8: B's lookup made %0d requests", new_requests));
      lookup_at = int'(request_at) - RequestAfterQ;
      // A's fill enters Q two cycles after the port
      fill_at = lookup_at - 2 + shift;

      // The same run with B missing shows where its lookup went. A fill holds only its own
      // bank, so B's lookup in bank 1 keeps its cycle.
      beside_round(first_job, second_job, a_tile, b_tile, 1'b0, fill_at, new_requests, request_at);
      if (new_requests != 1 || request_at != lookup_at + RequestAfterQ)
        bench_fail($sformatf("case 8: with A's fill in Q at %0d, B's lookup due in Q at %0d made %0d requests, the last in %0d",
                             fill_at + 2, lookup_at, new_requests, request_at));
      $display("case 8: A's fill in Q at B's lookup %s%0d, B's lookup in Q %0d cycles later",
               shift < 0 ? "" : "+", shift, request_at - RequestAfterQ - lookup_at);

      // The case, with B cached
      beside_round(first_job, second_job, a_tile, b_tile, 1'b1, fill_at, new_requests, request_at);
      if (new_requests != 0) bench_fail("case 8: B was requested although cached");
      model_cases_reached++;
    end
  endtask

  // ISSUE CYCLES PER BANK
  // A bank's lookups show at the miss port when each of them misses and no other bank asks
  // meanwhile: each request then leaves five cycles after the lookup's Q cycle. Window V waits
  // in two buffers on its held fills, so window W, in the third, is the oldest window with
  // slots to issue, and V's tiles give the fills that are sent into W's lookups. Job X, one
  // tile behind W with no buffer left for it, is looked up by the walker alone. Every tile of
  // W outside the missing list is cached beforehand, and the round gives each request's cycle
  // from the cycle in which W is offered.
  localparam int IssueHeld = 300;        // cycles from W to the release of every held fill

  task automatic issue_round(lane_job_t held_job, lane_job_t window_job, lane_job_t ahead_job, bit with_ahead,
                             place_t missing [$], place_t fills [$], int fill_at [$], output longint start);
    place_t held_places [$];
    add_places(held_job, held_places);
    invalidate_caches();
    u_l2.clear_log();
    u_l2.hold_fills = 1'b0;
    foreach (missing[index]) u_l2.error_tiles.push_back(missing[index].addr);
    send(retag(window_job));
    drain("the tiles that W finds cached");
    u_l2.error_tiles.delete();
    u_l2.clear_log();

    u_l2.hold_fills = 1'b1;
    send(retag(held_job));
    send(retag(held_job));
    wait_held(held_places.size(), "the fills that V waits for");
    tick(30);
    start = u_l2.cycle;
    send(retag(window_job));
    if (with_ahead) send(retag(ahead_job));
    foreach (fills[index]) u_l2.release_tile(fills[index].addr, start + fill_at[index]);
    tick(IssueHeld);
    u_l2.hold_fills = 1'b0;
    u_l2.release_held(u_l2.cycle + 2, 1, 1'b0);
    drain("an issue round");
  endtask

  function automatic longint request_offset(tile_t tile, longint start);
    if (x_requests(tile) != 1)
      bench_fail($sformatf("issue round: tile %h asked for %0d times, not once", tile, x_requests(tile)));
    return u_l2.request_cycle_of[tile] - start;
  endfunction

  // Q cycles of one bank's lookups as the lookup pipeline gives them: the bank picks one slot a
  // cycle from first_pick on, and nothing while a fill waits in F; a pick moves from A into Q
  // in the next cycle that no fill takes. fill_q holds the fills' Q cycles, port cycle + 2.
  function automatic void expected_q(longint first_pick, int lookups, longint fill_q [$], inout longint q [$]);
    longint pick, slot;
    bit taken;
    pick = first_pick;
    slot = first_pick + 1;
    q.delete();
    while (q.size() < lookups) begin
      taken = 1'b0;
      foreach (fill_q[index]) if (fill_q[index] == pick + 1) taken = 1'b1;
      if (!taken) begin
        slot = slot > pick + 2 ? slot : pick + 2;
        do begin
          taken = 1'b0;
          foreach (fill_q[index]) if (fill_q[index] == slot) taken = 1'b1;
          if (taken) slot++;
        end while (taken);
        q.push_back(slot);
        slot++;
      end
      pick++;
    end
  endfunction

  // The bound on a window's issue cycles in one bank: from its first lookup's Q cycle to its
  // last, every cycle holds one of its own lookups or a fill of the bank, since it is the
  // oldest window there and the walker yields to it.
  function automatic void check_issue_bound(string what, int lookups, longint q [$], longint fill_q [$]);
    longint first, last;
    int fills;
    first = q[0];
    last = q[0];
    foreach (q[index]) begin
      first = q[index] < first ? q[index] : first;
      last = q[index] > last ? q[index] : last;
    end
    fills = 0;
    foreach (fill_q[index]) if (fill_q[index] >= first && fill_q[index] <= last) fills++;
    if (last - first + 1 > lookups + fills)
      bench_fail($sformatf("%s: %0d lookups in Q at %s took %0d cycles of the bank with %0d fills among them",
                           what, lookups, cycle_list(q), last - first + 1, fills));
  endfunction

  function automatic void q_cycles(place_t places [$], longint start, inout longint q [$]);
    longint value;
    int position;
    q.delete();
    foreach (places[index]) begin
      value = request_offset(places[index].addr, start) - RequestAfterQ;
      position = 0;
      while (position < q.size() && q[position] < value) position++;
      q.insert(position, value);
    end
  endfunction

  function automatic bit same_cycles(longint first [$], longint second [$]);
    if (first.size() != second.size()) return 1'b0;
    foreach (first[index]) if (first[index] != second[index]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string cycle_list(longint values [$]);
    string text;
    text = "";
    foreach (values[index]) text = {text, index == 0 ? "" : " ", $sformatf("%0d", values[index])};
    return text;
  endfunction

  // Round robin over the banks. Every bank allocates W's misses from the same cycle on, so
  // no bank sends a second request before each bank that sends later has sent one, whatever
  // the stalls of miss_ready.
  function automatic void check_request_turns(place_t places [$], longint start);
    longint cycles [$];
    int banks [$];
    bit between [4];
    int position;
    string text;
    foreach (places[index]) begin
      position = 0;
      while (position < cycles.size() && cycles[position] < request_offset(places[index].addr, start)) position++;
      cycles.insert(position, request_offset(places[index].addr, start));
      banks.insert(position, l1_bank(places[index].tx, places[index].ty));
    end
    text = "";
    foreach (banks[index]) text = {text, $sformatf(" %0d", banks[index])};
    $display("request turns: banks%s", text);
    for (int first = 0; first < banks.size(); first++) begin
      foreach (between[other]) between[other] = 1'b0;
      for (int second = first + 1; second < banks.size(); second++) begin
        if (banks[second] == banks[first]) begin
          for (int later = second + 1; later < banks.size(); later++) begin
            if (banks[later] != banks[first] && !between[banks[later]])
              bench_fail($sformatf("request turns: bank %0d sends twice before bank %0d sends (banks%s)",
                                   banks[first], banks[later], text));
          end
          break;
        end
        between[banks[second]] = 1'b1;
      end
    end
  endfunction

  // Per bank: W's lookups there all missing, first with no fill and then with one fill of the
  // bank in F in each cycle from W's first pick to one past its last, and with two fills back
  // to back. Then only W's last lookup there missing, with X's tile due in the same bank: a
  // fill in F in each cycle of W's picks there meets a demand pick and the walker's tile in one
  // cycle. The bank picks nothing in that cycle, the fill enters Q, W's remaining picks follow
  // and the walker's tile comes after W's last, each pick in the first Q cycle free of a fill.
  task automatic case_issue_cycles(reference_t reference, int x, int y);
    reference_t tiny;
    lane_job_t held_job, window_job, ahead_job;
    place_t places [$];
    place_t window_all [$];
    place_t held_all [$];
    place_t ahead_all [$];
    place_t bank_tiles [$];
    place_t held_bank [$];
    place_t missing [$];
    place_t fills [$];
    place_t last_place;
    int fill_at [$];
    longint fill_q [$];
    longint q [$];
    longint want [$];
    longint probe [$];
    longint start, first_pick, meet;
    int lookups, offset, trials;
    string what;
    offset = 0;
    do begin
      offset++;
      window_job = place_job(reference, 0, x + 8 * offset, y, 0, 0, 0, 0);
      held_job = place_job(reference, 0, x + 8 * offset + 96, y + 36, 0, 0, 0, 0);
      places.delete();
      add_places(window_job, places);
      add_places(held_job, places);
      for (int bank = 0; bank < l1_banks; bank++) begin
        tiny = make_reference(8 * (bank + 1), 4, 1'b0, 1'b0, 34'h0_0E00_0000 + 34'(64 * offset + 16 * bank), 0);
        add_places(place_job(tiny, 0, 0, 0, 0, 0, 200, 200), places);
      end
    end while (!fits_l1(places) && offset < 100);
    if (!fits_l1(places)) bench_fail("no place for the issue cycle cases");
    add_places(window_job, window_all);
    add_places(held_job, held_all);
    if (window_all.size() != 15 || held_all.size() != 15) bench_fail("the issue cycle windows do not cover 3x5 tiles");
    u_l2.set_latency(7, 7);
    u_l2.ready_percent = 100;
    u_l2.shuffle = 1'b0;
    window_ready_percent = 100;
    job_gap_percent = 0;
    trials = 0;

    // Every lookup of W missing: the banks' requests must take turns, with miss_ready high
    // and then stalling at random
    fills.delete();
    fill_at.delete();
    for (int round = 0; round < 2; round++) begin
      u_l2.ready_percent = round == 0 ? 100 : 40;
      issue_round(held_job, window_job, held_job, 1'b0, window_all, fills, fill_at, start);
      check_request_turns(window_all, start);
    end
    u_l2.ready_percent = 100;

    for (int bank = 0; bank < l1_banks; bank++) begin
      tiny = make_reference(8 * (bank + 1), 4, 1'b0, 1'b0, 34'h0_0E00_0000 + 34'(64 * offset + 16 * bank), 0);
      ahead_job = place_job(tiny, 0, 0, 0, 0, 0, 200, 200);
      ahead_all.delete();
      add_places(ahead_job, ahead_all);
      if (ahead_all.size() != 1 || l1_bank(ahead_all[0].tx, ahead_all[0].ty) != bank)
        bench_fail($sformatf("the walker's window for bank %0d is not one tile of that bank", bank));
      bank_tiles.delete();
      held_bank.delete();
      foreach (window_all[index]) if (l1_bank(window_all[index].tx, window_all[index].ty) == bank) bank_tiles.push_back(window_all[index]);
      foreach (held_all[index]) if (l1_bank(held_all[index].tx, held_all[index].ty) == bank) held_bank.push_back(held_all[index]);
      lookups = bank_tiles.size();

      // Every lookup of W in the bank missing, with no fill
      fills.delete();
      fill_at.delete();
      fill_q.delete();
      issue_round(held_job, window_job, ahead_job, 1'b0, bank_tiles, fills, fill_at, start);
      q_cycles(bank_tiles, start, probe);
      first_pick = probe[0] - 2;
      last_place = bank_tiles[0];
      foreach (bank_tiles[index]) begin
        if (request_offset(bank_tiles[index].addr, start) > request_offset(last_place.addr, start)) last_place = bank_tiles[index];
      end
      what = $sformatf("bank %0d with no fill", bank);
      check_issue_bound(what, lookups, probe, fill_q);
      expected_q(first_pick, lookups, fill_q, want);
      if (!same_cycles(probe, want)) bench_fail($sformatf("%s: lookups in Q at %s, not %s", what, cycle_list(probe), cycle_list(want)));
      $display("issue cycles, bank %0d: %0d lookups in Q at %s, with %0d entries of V in the bank", bank, lookups,
               cycle_list(probe), held_bank.size());

      // One fill in F in each cycle from the first pick to one past the last, then two
      for (int step = 0; step <= lookups + 1; step++) begin
        fills.delete();
        fill_at.delete();
        fill_q.delete();
        fills.push_back(held_bank[0]);
        fill_q.push_back(first_pick + 1 + (step <= lookups ? step : 1));
        if (step > lookups) begin
          fills.push_back(held_bank[1]);
          fill_q.push_back(first_pick + 3);
        end
        foreach (fill_q[index]) fill_at.push_back(int'(fill_q[index]) - 2);
        issue_round(held_job, window_job, ahead_job, 1'b0, bank_tiles, fills, fill_at, start);
        q_cycles(bank_tiles, start, q);
        what = $sformatf("bank %0d with fills in Q at %s", bank, cycle_list(fill_q));
        check_issue_bound(what, lookups, q, fill_q);
        expected_q(first_pick, lookups, fill_q, want);
        if (!same_cycles(q, want)) bench_fail($sformatf("%s: lookups in Q at %s, not %s", what, cycle_list(q), cycle_list(want)));
        foreach (held_bank[index]) void'(request_offset(held_bank[index].addr, start));
        trials++;
      end

      // Demand, walker and fill in one cycle. With every tile of W cached, the walker's lookup of
      // X's tile shows a cycle in which the walker holds that tile to look up. Fills in F in
      // that cycle and the two before it keep the bank from the walker and W's picks pending
      // through it, and with W's last lookup here missing, the outcome shows.
      missing.delete();
      fills.delete();
      fill_at.delete();
      fill_q.delete();
      issue_round(held_job, window_job, ahead_job, 1'b1, missing, fills, fill_at, start);
      meet = request_offset(ahead_all[0].addr, start) - RequestAfterQ - 2;
      if (meet + 2 <= probe[lookups - 1])
        bench_fail($sformatf("bank %0d: the walker's lookup in Q at %0d, not after W's last at %0d", bank,
                             meet + 2, probe[lookups - 1]));
      missing.push_back(last_place);
      for (longint pick = meet - 2; pick <= meet; pick++) begin
        if (pick >= first_pick) begin
          fills.push_back(held_bank[fills.size()]);
          fill_q.push_back(pick + 1);
          fill_at.push_back(int'(pick) - 1);
        end
      end
      expected_q(first_pick, lookups + 1, fill_q, want);
      if (want[lookups - 1] <= meet + 2)
        bench_fail($sformatf("bank %0d: W has no pick left in cycle %0d", bank, meet));
      issue_round(held_job, window_job, ahead_job, 1'b1, missing, fills, fill_at, start);
      what = $sformatf("bank %0d, demand, walker and a fill in F at %0d", bank, meet);
      if (request_offset(last_place.addr, start) - RequestAfterQ != want[lookups - 1] ||
          request_offset(ahead_all[0].addr, start) - RequestAfterQ != want[lookups])
        bench_fail($sformatf("%s: W's last lookup in Q at %0d and the walker's at %0d, not %0d and %0d", what,
                             request_offset(last_place.addr, start) - RequestAfterQ,
                             request_offset(ahead_all[0].addr, start) - RequestAfterQ, want[lookups - 1], want[lookups]));
      foreach (held_bank[index]) void'(request_offset(held_bank[index].addr, start));
      $display("%s (fills in Q at %s): W's last lookup in Q at %0d, the walker's at %0d", what, cycle_list(fill_q),
               want[lookups - 1], want[lookups]);
      trials += 2;
    end
    $display("issue cycles: %0d trials over %0d banks", trials, l1_banks);
  endtask

  // 64x64 BLOCK AT X0 = 5 MOD 8, Y0 = 1 MOD 4
  // Every window covers 3x5 tiles, the most a window can.
  task automatic test_block64();
    reference_t reference;
    lane_job_t job;
    int tx0, tx1, ty0, ty1;
    reference = make_reference(1920, 1080, 1'b1, 1'b1, 34'h1_0000_0040, 0);
    job = place_job(reference, 0, 8 * 40 + 5, 4 * 30 + 1, 7, 7, 0, 0);
    window_rectangle(job, 0, 0, tx0, tx1, ty0, ty1);
    if (tx1 - tx0 != 2 || ty1 - ty0 != 4) bench_fail("the 64x64 block's windows are not 3x5 tiles");

    u_l2.set_latency(100, 200);
    window_ready_percent = 100;
    send(job);
    drain("the 64x64 block at memory latency");

    u_l2.set_latency(7, 7);
    window_ready_percent = 40;
    send(retag(job));
    drain("the 64x64 block again under back-pressure");

    invalidate_caches();
    u_l2.set_latency(100, 200);
    u_l2.ready_percent = 85;
    window_ready_percent = 90;
    for (int block = 0; block < 4; block++)
      send(place_job(reference, 0, 8 * 40 + 5 + 64 * block, 4 * 30 + 1, 7, 7, 0, 0));
    drain("four 64x64 blocks side by side");

    u_l2.set_latency(7, 30);
    window_ready_percent = 100;
    send(make_job(reference, 2, 1, next_tag(), 8 * 20 + 5, 4 * 15 + 1, 7, 7,
                  shift_warp(8 * 20 + 5, 4 * 15 + 1, 7, 7, 1'b1, 1'b1, 2, -1, 3000, 500, -500, 3000)));
    drain("a zoomed 64x64 chroma block");
  endtask

  // STRIDE OF 256 TILES
  // Address bits 7:0 alone would put the rows of a block on a few lines. The row in the L1
  // set keeps 8 tile rows apart at this stride.
  task automatic test_stride();
    reference_t reference;
    lane_job_t job;
    tile_t tiles [$];
    place_t places [$];
    bit low_bits [256];
    int low_lines, requests_before, x;
    reference = make_reference(2048, 1152, 1'b1, 1'b1, 34'h0_8000_0000, 0);
    if (reference.luma_stride != 256) bench_fail("the 2048-wide plane does not have a stride of 256 tiles");

    x = 1000;
    do begin
      x += 8;
      job = place_job(reference, 0, x, 501, 7, 1, 0, 0);
      tiles.delete();
      places.delete();
      add_tiles(job, tiles);
      add_places(job, places);
    end while (!fits_l1(places) && x < 1800);
    if (!fits_l1(places)) bench_fail("no 64x16 block on the 2048-wide plane fits the L1");
    foreach (low_bits[line]) low_bits[line] = 1'b0;
    foreach (tiles[index]) low_bits[tiles[index][7:0]] = 1'b1;
    low_lines = 0;
    foreach (low_bits[line]) low_lines += low_bits[line];
    $display("64x16 block at x %0d: %0d tiles on %0d L1 lines, %0d lines by address bits 7:0 alone",
             x, tiles.size(), places.size(), low_lines);

    u_l2.set_latency(7, 7);
    window_ready_percent = 100;
    send(job);
    drain("the first pass on the 2048-wide plane");
    requests_before = u_l2.requests;
    send(retag(job));
    drain("the second pass on the 2048-wide plane");
    if (u_l2.requests != requests_before)
      bench_fail($sformatf("%0d misses in the second pass of a block that fits the L1",
                           u_l2.requests - requests_before));

    u_l2.set_latency(100, 200);
    window_ready_percent = 90;
    send(place_job(reference, 0, 640, 320, 7, 7, 3, -2));
    send(place_job(reference, 1, 320, 160, 7, 7, -1, 2));
    send(place_job(reference, 0, 704, 320, 7, 7, 3, -2));
    drain("64x64 blocks on the 2048-wide plane");

    // Tile addresses that wrap at 2^34
    reference = make_reference(2048, 1152, 1'b1, 1'b1, 34'h3_FFFF_8000, 0);
    u_l2.set_latency(7, 40);
    send(place_job(reference, 0, 1000, 1100, 3, 3, 0, 0));
    send(place_job(reference, 2, 500, 540, 3, 3, 0, 0));
    drain("blocks whose tile addresses wrap");

    case_same_low_bits();
    case_narrow_stride();
  endtask

  // TILES 16 COLUMNS APART
  // On a 1920-wide plane at base tile 1000h, tiles (0, 0) and (16, 0) are 1000h and 1010h,
  // which agree in every address bit but bit 4.
  task automatic case_same_low_bits();
    reference_t reference;
    lane_job_t left, right;
    place_t places [$];
    int requests_before;
    reference = make_reference(1920, 1080, 1'b0, 1'b0, 34'h0_0000_1000, 0);
    left = place_job(reference, 0, 0, 0, 1, 1, 0, 0);
    right = place_job(reference, 0, 128, 0, 1, 1, 0, 0);
    add_places(left, places);
    add_places(right, places);
    if (!place_listed('{addr: 34'h1000, tx: 0, ty: 0}, places) || !place_listed('{addr: 34'h1010, tx: 16, ty: 0}, places))
      bench_fail("the jobs 16 columns apart do not cover tiles 1000h and 1010h");
    if (!fits_l1(places)) bench_fail("the jobs 16 columns apart share L1 lines");

    invalidate_caches();
    u_l2.set_latency(7, 20);
    window_ready_percent = 100;
    send(left);
    send(right);
    send(retag(left));
    drain("the jobs 16 columns apart");
    requests_before = u_l2.requests;
    send(retag(right));
    send(retag(left));
    drain("the jobs 16 columns apart again");
    if (u_l2.requests != requests_before)
      bench_fail($sformatf("%0d requests for tiles 16 columns apart that the L1 holds", u_l2.requests - requests_before));
  endtask

  // STRIDE BELOW THE WIDTH
  // A plane 3 tiles wide at a stride of 2 tiles puts tiles (2, 0) and (0, 1) on one address
  // in different banks. Each bank takes its own entry and sends its own request with its own
  // row and column, and each fill answers its own bank.
  task automatic case_narrow_stride();
    reference_t reference;
    lane_job_t right, left;
    place_t places [$];
    tile_t shared;
    request_key_t first, second;
    int requests_before;
    reference = make_reference(24, 8, 1'b0, 1'b0, 34'h0_0000_5000, 0);
    reference.luma_stride = 12'd2;
    right = place_job(reference, 0, 16, 0, 0, 0, 0, 0);
    left = place_job(reference, 0, 0, 0, 0, 0, 0, 0);
    shared = reference.base[0] + 34'd2;
    first = request_key(shared, 2, 0);
    second = request_key(shared, 0, 1);
    add_places(right, places);
    add_places(left, places);
    if (!place_listed('{addr: shared, tx: 2, ty: 0}, places) || !place_listed('{addr: shared, tx: 0, ty: 1}, places))
      bench_fail("the narrow stride jobs do not cover both positions of the shared tile");
    if (l1_bank(2, 0) == l1_bank(0, 1)) bench_fail("the shared tile's two positions fall in one bank");
    if (!fits_l1(places)) bench_fail("the narrow stride jobs share L1 lines");

    for (int round = 0; round < 3; round++) begin
      invalidate_caches();
      u_l2.clear_log();
      u_l2.set_latency(7, 7);
      u_l2.hold_fills = round != 2;
      window_ready_percent = 100;
      send(round == 1 ? left : right);
      send(round == 1 ? retag(right) : retag(left));
      if (round != 2) begin
        // Both positions open at once
        wait_held(places.size(), "the narrow stride requests");
        u_l2.hold_fills = 1'b0;
        u_l2.release_held(u_l2.cycle + 1, 1, 1'b0);
      end
      drain("the narrow stride jobs");
      if (x_requests(shared) != 2 || u_l2.requests_of[shared].size() != 2 ||
          !(u_l2.requests_of[shared][0] == first && u_l2.requests_of[shared][1] == second ||
            u_l2.requests_of[shared][0] == second && u_l2.requests_of[shared][1] == first))
        bench_fail($sformatf("narrow stride round %0d: tile %h requested %0d times, not once at row 0 column 2 and once at row 1 column 0",
                             round, shared, x_requests(shared)));
      requests_before = u_l2.requests;
      send(retag(left));
      send(retag(right));
      drain("the narrow stride jobs again");
      if (u_l2.requests != requests_before)
        bench_fail($sformatf("narrow stride round %0d: %0d requests in the pass that should hit", round,
                             u_l2.requests - requests_before));
    end
    $display("narrow stride: tile %h asked for once in each of banks %0d and %0d, in each of 3 rounds", shared,
             l1_bank(2, 0), l1_bank(0, 1));
  endtask

  // AXI ERRORS
  task automatic test_error();
    reference_t reference;
    lane_job_t job, other, neighbour;
    tile_t tiles [$];
    place_t places [$];
    place_t bad_place, twin_place;
    tile_t bad, twin;
    int requests_before, errors_before, tx, ty, found;
    reference = make_reference(1920, 1080, 1'b1, 1'b1, 34'h0_2200_0000, 0);
    job = place_job(reference, 0, 400, 200, 1, 1, 0, 0);
    other = place_job(reference, 0, 400, 200, 0, 0, 0, 0);
    add_places(job, places);
    if (!fits_l1(places)) bench_fail("the error job's tiles share L1 lines");
    places.delete();
    add_places(other, places);
    bad_place = places[places.size() / 2];
    bad = bad_place.addr;
    u_l2.watch_tile = bad;

    // Error on one tile, then a good retry
    invalidate_caches();
    u_l2.set_latency(7, 30);
    window_ready_percent = 80;
    u_l2.error_tiles.push_back(bad);
    errors_before = error_windows;
    send(job);
    drain("the job with an error tile");
    if (error_windows == errors_before) bench_fail("no window flagged ERROR");
    u_l2.error_tiles.delete();
    requests_before = u_l2.requests;
    u_l2.watch_requests = 0;
    errors_before = error_windows;
    send(retag(job));
    drain("the retry of the error tile");
    if (u_l2.watch_requests != 1 || u_l2.requests - requests_before != 1)
      bench_fail($sformatf("retry made %0d requests, %0d for the error tile",
                           u_l2.requests - requests_before, u_l2.watch_requests));
    if (error_windows != errors_before) bench_fail("a window of the retry was flagged ERROR");

    // An error fill leaves the line it would have replaced
    found = 0;
    for (ty = 40; ty < 260 && !found; ty++) begin
      for (tx = 10; tx < 230 && !found; tx++) begin
        twin = reference.base[0] + 34'(ty * int'(reference.luma_stride) + tx);
        twin_place = '{addr: twin, tx: tx, ty: ty};
        if (twin != bad && l1_line(twin_place) == l1_line(bad_place) && (ty < 45 || ty > 60)) found = 1;
      end
    end
    if (!found) bench_fail("no tile shares the error tile's L1 line");
    ty--;
    tx--;
    neighbour = place_job(reference, 0, 8 * tx + 3, 4 * ty + 3, 0, 0, 0, 0);
    invalidate_caches();
    send(neighbour);
    drain("the job that caches the twin tile");
    if (!u_l2.shadow_holds(twin_place)) bench_fail("the twin tile is not cached");
    u_l2.error_tiles.push_back(bad);
    send(job);
    drain("the error on the twin's line");
    if (!u_l2.shadow_holds(twin_place)) bench_fail("the twin tile was replaced by a tile of the error job");
    u_l2.error_tiles.delete();
    send(retag(neighbour));
    drain("the twin tile after the error");

    // One error tile with many waiters
    invalidate_caches();
    u_l2.error_tiles.push_back(bad);
    u_l2.set_latency(40, 40);
    for (int copy = 0; copy < 6; copy++) send(retag(other));
    drain("six windows on one error tile");
    u_l2.error_tiles.delete();

    // Errors among memory misses, out of order
    invalidate_caches();
    u_l2.set_latency(100, 200);
    u_l2.ready_percent = 85;
    window_ready_percent = 85;
    tiles.delete();
    for (int index = 0; index < 10; index++) begin
      job = random_job(reference, 4, 0, 32, 1500);
      send(job);
      add_tiles(job, tiles);
    end
    for (int index = 0; index < 12; index++) u_l2.error_tiles.push_back(tiles[random_range(random_state, 0, tiles.size() - 1)]);
    errors_before = error_windows;
    drain("random jobs with error tiles");
    if (error_windows == errors_before) bench_fail("no window flagged ERROR among the random jobs");
    u_l2.error_tiles.delete();
  endtask

  // INVALID JOBS
  task automatic test_invalid();
    reference_t reference;
    lane_job_t job;
    int kind;
    reference = make_reference(1920, 1080, 1'b1, 1'b1, 34'h0_0300_0000, 0);
    u_l2.set_latency(7, 12);
    window_ready_percent = 70;
    job_gap_percent = 10;
    for (int index = 0; index < 70; index++) begin
      kind = random_range(random_state, 0, 9);
      if (index >= 20 && index < 28) kind = 0;
      case (kind)
        0, 1, 2: send(invalid_job());
        3: begin
          job = invalid_job();
          job.ref_index = 3'd7;
          send(job);
        end
        4: begin
          job = invalid_job();
          job.plane = 2'd3;
          send(job);
        end
        5: begin
          // Rejected by the shear check in the setup
          job = make_job(reference, 1, 0, next_tag(), 200, 100, 1, 1,
                         shift_warp(200, 100, 1, 1, 1'b0, 1'b0, 0, 0, 0, 12000, 0, 0));
          if (!job.invalid) bench_fail("the sheared job passed the shear check");
          send(job);
        end
        default: send(random_job(reference, 4, 8, 16, 1000));
      endcase
    end
    drain("the mixed invalid and valid jobs");
  endtask

  // EDGES, CORNERS AND SMALL PLANES
  task automatic test_edges();
    reference_t reference;
    lane_job_t job;
    warp_t warp;
    int targets_x [8], targets_y [8];
    int last_x, last_y, x, y, dx, dy, plane;
    int widths [9] = '{1, 2, 7, 8, 9, 14, 15, 17, 23};
    int heights [6] = '{1, 3, 4, 5, 14, 16};
    u_l2.set_latency(7, 12);
    window_ready_percent = 80;
    job_gap_percent = 0;

    // Windows at every edge and corner of the plane, and past them
    reference = make_reference(1920, 1080, 1'b1, 1'b1, 34'h0_0500_0000, 2);
    for (plane = 0; plane < 2; plane++) begin
      last_x = plane == 0 ? 1919 : 959;
      last_y = plane == 0 ? 1079 : 539;
      targets_x = '{-40, -7, -2, 3, last_x - 9, last_x - 3, last_x + 6, last_x + 40};
      targets_y = '{-40, -7, -2, 3, last_y - 9, last_y - 3, last_y + 6, last_y + 40};
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 8; k++) begin
          x = targets_x[k] - 4;
          y = targets_y[i] - 4;
          x = x < 0 ? 0 : x > 8183 ? 8183 : x;
          y = y < 0 ? 0 : y > 8183 ? 8183 : y;
          send(place_job(reference, plane, x, y, 0, 0, targets_x[k] - 4 - x, targets_y[i] - 4 - y));
        end
      end
    end

    // Projections far outside, up to the limits of mat[0] and mat[1]
    for (int corner = 0; corner < 4; corner++) begin
      warp = shift_warp(100, 100, 1, 1, 1'b0, 1'b0, 0, 0, 0, 0, 0, 0);
      warp.mat0 = corner[0] ? 32'sh7FFF_FFFF : 32'sh8000_0000;
      warp.mat1 = corner[1] ? 32'sh7FFF_FFFF : 32'sh8000_0000;
      send(make_job(reference, 0, 0, next_tag(), 100, 100, 1, 1, warp));
      send(make_job(reference, 0, 2, next_tag(), 8191 - 15, 8191 - 15, 1, 1, warp));
    end
    drain("the edge and corner windows");

    // Planes narrower or lower than a window, with chroma subsampling
    for (int index = 0; index < 18; index++) begin
      reference = make_reference(widths[index % 9], heights[index % 6], index % 3 != 0, index % 3 == 1,
                                 random_tile(), index % 2);
      for (plane = 0; plane < 3; plane++) begin
        dx = random_range(random_state, -6, 6);
        dy = random_range(random_state, -6, 6);
        send(place_job(reference, plane, 0, 0, 1, 1, dx, dy));
        x = random_range(random_state, 0, 40);
        y = random_range(random_state, 0, 40);
        dx = random_range(random_state, -60, 10);
        dy = random_range(random_state, -60, 10);
        send(place_job(reference, plane, x, y, 0, 0, dx, dy));
      end
    end
    drain("the small planes");

    // Strides narrower than the plane, so rows of tiles overlap and one tile fills several slots
    for (int stride = 0; stride < 3; stride++) begin
      reference = make_reference(64, 48, 1'b1, 1'b1, 34'h0_0600_0000 + 34'(stride * 4096), 0);
      reference.luma_stride = 12'(stride);
      reference.chroma_stride = 12'(stride);
      send(place_job(reference, 0, 8, 8, 1, 1, 1, -2));
      send(place_job(reference, 1, 4, 4, 0, 1, 0, 0));
      send(place_job(reference, 0, 8, 8, 1, 1, 1, -2));
    end
    drain("the overlapping strides");

    // The largest plane, near its far corner
    reference = make_reference(8191, 8191, 1'b1, 1'b1, 34'h2_0000_0000, 0);
    send(place_job(reference, 0, 8191 - 40, 8191 - 40, 3, 3, 0, 0));
    send(place_job(reference, 1, 4095 - 20, 4095 - 20, 3, 3, 0, 0));
    send(place_job(reference, 2, 8000, 100, 1, 1, 0, 0));
    send(place_job(reference, 0, 0, 8191 - 8, 1, 0, -3, 5));

    // Sheared chroma jobs on 4:2:2 and 4:2:0 planes
    reference = make_reference(1280, 720, 1'b1, 1'b0, 34'h0_0900_0000, 0);
    for (int index = 0; index < 6; index++) send(random_job(reference, 4, 32, 40, 3000));
    reference = make_reference(1280, 720, 1'b1, 1'b1, 34'h0_0A00_0000, 5);
    for (int index = 0; index < 6; index++) send(random_job(reference, 4, 32, 40, 3000));
    drain("the large and chroma planes");

    case_replay_order();
  endtask

  // OLDER WINDOW REPLAYING
  // A window on a plane of one tile column with a stride of 0 looks its only tile up once
  // per tile row. Rows 0 and 4 share bank 0 (and rows 0, 2 and 4 at 2 banks), so the later
  // lookups there replay until the fill comes back 200 cycles later. The windows that hit behind it cycle through the other two buffers and
  // issue their lookups between its replays, so each buffer in turn holds the oldest window
  // while a younger one issues.
  task automatic case_replay_order();
    reference_t reference, narrow;
    lane_job_t hits [$];
    lane_job_t slow [6];
    place_t places [$];
    int offset, tx0, tx1, ty0, ty1;
    reference = make_reference(128, 64, 1'b0, 1'b0, 34'h0_0700_0000, 0);
    for (int index = 0; index < 6; index++) hits.push_back(place_job(reference, 0, 16 * index + 8, 24, 0, 0, 0, 0));
    // Each replaying window runs alone with the hits, so it need only keep off their lines
    foreach (slow[index]) begin
      offset = 0;
      do begin
        offset++;
        places.delete();
        foreach (hits[position]) add_places(hits[position], places);
        // A plane of 20 rows, with the window moved 5 rows down, gives five tile rows
        narrow = make_reference(8, 20, 1'b0, 1'b0, 34'h0_0780_0000 + 34'(offset + 40 * index), 0);
        narrow.luma_stride = 12'd0;
        slow[index] = place_job(narrow, 0, 0, 0, 0, 0, 0, 5);
        add_places(slow[index], places);
      end while (!fits_l1(places) && offset < 40);
      if (!fits_l1(places)) bench_fail("no place for the replaying windows");
    end
    foreach (slow[index]) begin
      window_rectangle(slow[index], 0, 0, tx0, tx1, ty0, ty1);
      if (tx1 != tx0 || ty1 != ty0 + 4)
        bench_fail("a replaying window does not cover its tile once per tile row");
    end

    u_l2.set_latency(7, 7);
    window_ready_percent = 100;
    foreach (hits[index]) send(hits[index]);
    drain("the windows that hit behind the replays");

    u_l2.set_latency(200, 200);
    foreach (slow[index]) begin
      for (int position = 0; position < 6; position++) begin
        if (position == index % 3) send(slow[index]);
        send(retag(hits[position]));
      end
      drain("windows behind a replaying window");
    end
  endtask

  // INVALIDATE
  // The memory changes before every pulse, so a line that survived it would return old samples.
  task automatic test_invalidate();
    reference_t reference;
    lane_job_t jobs [$];
    place_t places [$];
    int requests_before;
    reference = make_reference(128, 64, 1'b0, 1'b0, 34'h0_7777_7700, 0);
    // The jobs keep to eight tile rows, which the L1 holds whole
    for (int index = 0; index < 6; index++) begin
      jobs.push_back(make_job(reference, index, 0, next_tag(), 8 * index + 8, 2 * index, index % 3, 1,
                              shift_warp(8 * index + 8, 2 * index, index % 3, 1, 1'b0, 1'b0, 2, 1,
                                         200, -100, 100, 300)));
      add_places(jobs[index], places);
    end
    if (!fits_l1(places)) bench_fail("the invalidate jobs do not fit the L1");
    for (int round = 0; round < 8; round++) begin
      u_l2.set_latency(round % 2 == 0 ? 7 : 100, round % 2 == 0 ? 7 : 200);
      window_ready_percent = round < 4 ? 100 : 70;
      invalidate_caches();
      foreach (jobs[index]) send(retag(jobs[index]));
      drain("the first pass after an invalidate");
      requests_before = u_l2.requests;
      foreach (jobs[index]) send(retag(jobs[index]));
      drain("the second pass after an invalidate");
      if (u_l2.requests != requests_before) bench_fail("misses in a pass that should hit");
    end

    // Pulses with nothing cached in between, and after a single invalid job
    invalidate_caches();
    invalidate_caches();
    send(invalid_job());
    invalidate_caches();
    send(retag(jobs[0]));
    drain("the job after repeated invalidates");
  endtask

  // RESET
  // Each round resets the lane at a different point of its traffic, for the minimum length or
  // longer, with a job waiting for the first cycle after the reset.
  task automatic test_reset();
    reference_t references [3];
    int wait_cycles, length;
    references[0] = make_reference(1920, 1080, 1'b1, 1'b1, 34'h0_0B00_0000, 0);
    references[1] = random_reference();
    references[2] = make_reference(128, 64, 1'b0, 1'b0, 34'h0_0C00_0000, 0);
    for (int round = 0; round < 15; round++) begin
      case (round % 3)
        0: u_l2.set_latency(7, 7);
        1: u_l2.set_latency(7, 40);
        default: u_l2.set_latency(100, 200);
      endcase
      u_l2.ready_percent = random_range(random_state, 60, 100);
      window_ready_percent = random_range(random_state, 50, 100);
      job_gap_percent = random_range(random_state, 0, 30);
      for (int index = 0; index < 6; index++) begin
        if (random_range(random_state, 0, 5) == 0) send(invalid_job());
        else send(random_job(references[random_range(random_state, 0, 2)], 4, 16, 24, 1500));
      end

      wait_cycles = 0;
      case (round % 5)
        0: tick(random_range(random_state, 2, 600));
        1: while (wait_cycles < 5000 && !(outstanding_beats.size() > 0 && beats_received % 16 == 7)) begin
             tick(1);
             wait_cycles++;
           end
        2: while (wait_cycles < 5000 && !(offering && job_ready === 1'b0)) begin
             tick(1);
             wait_cycles++;
           end
        3: while (wait_cycles < 5000 && u_l2.pending.size() < 4) begin
             tick(1);
             wait_cycles++;
           end
        default: while (wait_cycles < 5000 && fill_valid !== 1'b1) begin
             tick(1);
             wait_cycles++;
           end
      endcase

      length = round % 4 == 0 ? ResetCycles + random_range(random_state, 1, 20) : ResetCycles;
      if (job_queue.size() == 0) send(random_job(references[0], 2, 0, 8, 500));
      reset_lane(length);
      tick(random_range(random_state, 0, 300));
    end
    drain("the jobs after the last reset");
  endtask

  // RANDOM MIX
  task automatic test_random();
    reference_t references [4];
    lane_job_t jobs [$];
    tile_t tiles [$];
    tile_t candidate;
    int choice, size8;
    references[0] = make_reference(1920, 1080, 1'b1, 1'b1, 34'h0_1100_0000, 0);
    references[1] = make_reference(2048, 1152, 1'b1, 1'b1, 34'h1_1100_0000, 0);
    references[2] = random_reference();
    references[3] = random_reference();
    for (int phase = 0; phase < 24; phase++) begin
      case (random_range(random_state, 0, 3))
        0: u_l2.set_latency(7, 7);
        1: u_l2.set_latency(6, 20);
        2: u_l2.set_latency(100, 200);
        default: u_l2.set_latency(7, 200);
      endcase
      u_l2.shuffle = random_range(random_state, 0, 3) != 0;
      u_l2.ready_percent = random_range(random_state, 30, 100);
      u_l2.stall_permille = 0;
      if (random_range(random_state, 0, 2) == 0) u_l2.stall_permille = random_range(random_state, 1, 8);
      window_ready_percent = random_range(random_state, 30, 100);
      window_stall_permille = 0;
      if (random_range(random_state, 0, 2) == 0) window_stall_permille = random_range(random_state, 1, 8);
      job_gap_percent = random_range(random_state, 0, 60);

      jobs.delete();
      tiles.delete();
      for (int index = 0; index < 8; index++) begin
        if (random_range(random_state, 0, 7) == 0) jobs.push_back(invalid_job());
        else begin
          choice = random_range(random_state, 0, 3);
          size8 = random_range(random_state, 1, 8);
          jobs.push_back(random_job(references[choice], size8, 24, 64, 4000));
        end
        add_tiles(jobs[index], tiles);
      end

      drain("the previous phase");
      if (random_range(random_state, 0, 2) == 0) invalidate_caches();
      if (random_range(random_state, 0, 2) == 0 && tiles.size() > 0) begin
        for (int index = 0; index < 4; index++) begin
          candidate = tiles[random_range(random_state, 0, tiles.size() - 1)];
          if (!u_l2.shadow_holds_anywhere(candidate)) u_l2.error_tiles.push_back(candidate);
        end
      end
      foreach (jobs[index]) send(jobs[index]);
      if (phase % 8 == 7) begin
        tick(random_range(random_state, 50, 1500));
        reset_lane(ResetCycles);
      end
      drain("a random phase");
      u_l2.error_tiles.delete();
    end
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("l1_banks=%d", l1_banks) && l1_banks != 4 && l1_banks != 2)
      bench_fail($sformatf("+l1_banks=%0d, the lane has 4 or 2", l1_banks));
    verbose = $test$plusargs("verbose");
    random_state = random_state ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    void'(next_random(random_state));
    u_l2.seed(seed);
    $display("test %s seed %0d period %0.3f ns, %0d L1 banks", test_name, seed, period_ns, l1_banks);

    reset_request = ResetCycles + random_range(random_state, 0, 3);
    tick(2);
    while (reset_left != 0 || reset_request != 0) tick(1);

    case (test_name)
      "hit":        test_hit();
      "miss":       test_miss();
      "collide":    test_collide();
      "block64":    test_block64();
      "stride":     test_stride();
      "error":      test_error();
      "invalid":    test_invalid();
      "edges":      test_edges();
      "invalidate": test_invalidate();
      "reset":      test_reset();
      "random":     test_random();
      default:      bench_fail($sformatf("unknown test %s", test_name));
    endcase

    drain("the last jobs");
    tick(20);
    if (expected.size() != 0) bench_fail("windows still owed at the end");
    $display("jobs %0d windows %0d (error %0d, invalid %0d, %0d checked for groups) beats %0d requests %0d fills %0d (error %0d) resets %0d invalidates %0d cycles %0d",
             jobs_accepted, windows_received, error_windows, invalid_windows, windows_checked, beats_received,
             u_l2.requests, u_l2.fills, u_l2.error_fills, resets_done, invalidates_done, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
