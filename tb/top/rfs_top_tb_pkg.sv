package rfs_top_tb_pkg;

  import rfs_pkg::lane_job_t;
  import rfs_ref_pkg::*;

  // RANDOM SOURCE
  // Every process that draws has its own stream, so the order in which a simulator runs the
  // processes of one clock edge cannot change what any of them draws.
  localparam int StreamTest = 0;
  localparam int StreamDriver = 1;
  localparam int StreamMemory = 2;
  localparam int StreamJobs = 3;       // background job stream
  localparam int StreamSink = 4;       // one a window output, 4 to 7
  localparam int Streams = 8;

  longint unsigned random_state[Streams];

  function automatic void seed_random(int seed);
    for (int stream = 0; stream < Streams; stream++) begin
      random_state[stream] = 64'h853C49E6748FEA9B ^ (64'(seed * Streams + stream) * 64'h9E3779B97F4A7C15);
      if (random_state[stream] == 0) random_state[stream] = 1;
    end
  endfunction

  function automatic int unsigned random32(int stream = StreamTest);
    longint unsigned state;
    state = random_state[stream];
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    random_state[stream] = state;
    return 32'((state * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high, int stream = StreamTest);
    if (high <= low) return low;
    return low + int'(random32(stream) % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent, int stream = StreamTest);
    return int'(random32(stream) % 100) < percent;
  endfunction

  // RUN STATE
  longint cycle = 0;                   // core cycles, counted on the falling edge
  int     errors = 0;
  int     error_prints = 0;

  function automatic void fail(string message);
    errors++;
    if (error_prints < 30) $display("BENCH FAIL cycle %0d: %s", cycle, message);
    error_prints++;
  endfunction

  // SAMPLE MEMORY
  // Each 4 MB region (tile address >> 16) has its own generation, so the data of one
  // reference can change while jobs on other references keep reading theirs.
  int generation_of_region[longint];

  function automatic int generation(logic [33:0] tile);
    longint region;
    region = longint'(tile >> 16);
    if (generation_of_region.exists(region)) return generation_of_region[region];
    return 0;
  endfunction

  // AXI ERROR INJECTION
  int error_responses[longint];        // tile, error beats still to give (-1 for every read)
  bit error_returned[longint];         // tiles that have answered with an error

  // AXI SLAVE SETTINGS AND STATISTICS
  int     axi_latency_min = 100;
  int     axi_latency_max = 200;
  int     arready_stall_percent = 0;
  int     rvalid_stall_percent = 0;
  bit     arready_in_reset = 1'b1;
  longint release_cycle[longint];      // tile, R beat held until this cycle
  bit     release_free[longint];       // tile whose next read is not held, though the tile is
  int     reads_in_flight = 0;
  int     max_reads_in_flight = 0;
  int     reads_total = 0;
  int     out_of_order_returns = 0;
  int     highest_id = 0;
  int     reads_per_tile[longint];
  longint address_cycles[longint][$];  // tile, cycles of its AR handshakes
  longint beat_cycle[longint];         // tile, cycle of its last R handshake

  // WINDOW OUTPUT SETTINGS
  int window_stall_percent[4] = '{0, 0, 0, 0};
  bit window_blocked[4] = '{0, 0, 0, 0};
  longint window_done_cycle[4][$];

  // REGISTER SHADOW
  // Values as they read back, kept for the core registers; a write in flight is held
  // apart, since a job accepted during it may see either value.
  logic [31:0] register_shadow[int];
  bit          write_pending = 1'b0;
  int          pending_address = 0;
  logic [31:0] pending_value = '0;

  function automatic logic [31:0] register_mask(int address);
    int offset;
    if (address < RegisterReference || address >= RegisterReference + 7 * ReferenceSpacing)
      return '0;
    offset = (address - RegisterReference) % ReferenceSpacing;
    if (offset < OffsetSize) return 32'hFFFF_FFFF;
    if (offset == OffsetSize) return 32'h1FFF_1FFF;
    if (offset == OffsetFormat) return 32'h0000_0003;
    if (offset == 'h20 || offset == 'h28 || offset == 'h30) return 32'hFFFF_FFC0;
    if (offset == 'h24 || offset == 'h2C || offset == 'h34) return 32'h0000_00FF;
    if (offset == OffsetStride) return 32'h0FFF_0FFF;
    return '0;
  endfunction

  function automatic bit register_writable(int address);
    return register_mask(address) != 0;
  endfunction

  function automatic int reference_register(int reference_index, int offset);
    return int'(RegisterReference) + ReferenceSpacing * reference_index + offset;
  endfunction

  function automatic logic [31:0] shadow_value(int address);
    if (register_shadow.exists(address)) return register_shadow[address];
    return '0;
  endfunction

  function automatic reference_t shadow_reference(int reference_index, bit with_pending);
    reference_t reference;
    logic [31:0] value[15];
    reference = '0;
    if (reference_index > 6) return reference;
    for (int index = 0; index < ReferenceRegisters; index++) begin
      int address;
      address = reference_register(reference_index, 4 * index);
      value[index] = shadow_value(address);
      if (with_pending && write_pending && pending_address == address)
        value[index] = pending_value & register_mask(address);
    end
    for (int index = 0; index < 6; index++) reference.wm[index] = value[index];
    reference.width = value[6][12:0];
    reference.height = value[6][28:16];
    reference.subx = value[7][0];
    reference.suby = value[7][1];
    for (int plane = 0; plane < 3; plane++) begin
      reference.base[plane] = {value[9 + 2 * plane][7:0], value[8 + 2 * plane][31:6]};
    end
    reference.luma_stride = value[14][11:0];
    reference.chroma_stride = value[14][27:16];
    return reference;
  endfunction

  function automatic bit pending_touches(int reference_index);
    int first;
    if (!write_pending || reference_index > 6) return 1'b0;
    first = reference_register(reference_index, 0);
    return pending_address >= first && pending_address < first + 4 * ReferenceRegisters;
  endfunction

  function automatic void clear_shadow();
    register_shadow.delete();
    write_pending = 1'b0;
  endfunction

  // TOP JOB RULES
  // The top also rejects a plane whose stride is below its width in tiles, which the lane
  // itself would fetch.
  function automatic bit stride_below_width(top_job_t job, reference_t reference);
    plane_geometry_t geometry;
    if (job.plane == 2'd3) return 1'b0;
    geometry = plane_geometry(reference, int'(job.plane));
    return int'(geometry.stride) < int'(geometry.lastx[12:3]) + 1;
  endfunction

  function automatic bit top_job_invalid(top_job_t job, reference_t reference);
    return job_invalid(job, reference) || stride_below_width(job, reference);
  endfunction

  function automatic lane_job_t top_lane_job(top_job_t job, reference_t reference);
    lane_job_t lane_job;
    lane_job = to_lane_job(job, reference);
    if (lane_job.invalid || !stride_below_width(job, reference)) return lane_job;
    lane_job = '0;
    lane_job.tag = job.tag;
    lane_job.ref_index = job.ref_index;
    lane_job.plane = job.plane;
    lane_job.invalid = 1'b1;
    return lane_job;
  endfunction

  // TILE ROWS
  // The L2 set takes a tile's row within its plane, which its address alone does not give.
  logic [3:0] tile_row[longint];

  function automatic void note_rows(lane_job_t job);
    if (job.invalid) return;
    for (int index = 0; index < window_count(job); index++) begin
      tile_rectangle_t rectangle;
      rectangle = tile_rectangle(job, subblock_row(job, index), subblock_column(job, index));
      for (int tile_y = rectangle.ty0; tile_y <= rectangle.ty1; tile_y++) begin
        for (int tile_x = rectangle.tx0; tile_x <= rectangle.tx1; tile_x++) begin
          tile_row[longint'(tile_address(job, tile_x, tile_y))] = 4'(tile_y);
        end
      end
    end
  endfunction

  // L2 set of a tile of a noted job, else -1
  function automatic int l2_set_of(longint tile);
    if (!tile_row.exists(tile)) return -1;
    return l2_set(34'(tile), int'(tile_row[tile]));
  endfunction

  // JOB SCOREBOARD
  typedef struct {
    top_job_t  job;
    lane_job_t expected;
    lane_job_t alternative;
    bit        has_alternative;
    bit        resolved;
    int        order;
    longint    accept_cycle;
    int        received;
    int        lane;
  } job_record_t;

  top_job_t    job_queue[$];           // jobs waiting for the driver
  job_record_t outstanding[int];       // accepted jobs by tag
  bit          tag_busy[256];
  int          next_tag = 0;
  int          order_counter = 0;
  int          jobs_accepted = 0;
  int          jobs_completed = 0;
  int          jobs_dropped = 0;
  int          windows_received = 0;
  int          windows_flagged = 0;
  int          invalid_headers = 0;
  int          lane_open_tag[4] = '{-1, -1, -1, -1};
  int          lane_last_sequence[4] = '{-1, -1, -1, -1};
  int          lane_windows[4] = '{0, 0, 0, 0};
  int          lane_jobs[4] = '{0, 0, 0, 0};
  int          lane_of_tag[int];       // lane that returned the last job of each tag

  // DISPATCH ORDER
  // A job accepted while at most one other is open finds a free job slot in every lane, so
  // it must go to the lane after its predecessor's, and after a core reset to lane 0.
  int          previous_order = -1;    // last job accepted since the core reset
  int          predecessor[int];       // job order, predecessor's order or -1 after a reset
  int          lane_of_order[int];
  int          round_robin_checked = 0;

  // TILES OF ACCEPTED JOBS
  bit          job_tile[longint];      // every tile that an accepted job's windows use

  // EVENT COUNTER MONITORS
  // Cycles of the events that the ports show, each list in cycle order, and the value and
  // cycle of each counter's last load. The bench loads a counter only at idle, where the
  // exact cycle of the write does not matter, or in the aimed cases, which set it themselves.
  localparam int CounterJobs = 0;
  localparam int CounterInvalid = 1;
  localparam int CounterLookups = 2;
  localparam int CounterMisses = 3;

  longint      job_event_cycles[$];         // job handshakes
  longint      miss_event_cycles[$];        // AR handshakes
  longint      invalid_header_cycles[$];    // INVALID headers
  longint      invalid_candidate_cycles[$]; // acceptance of jobs that either register value rejects
  longint      invalid_verdict_cycles[$];   // acceptance of completed jobs that the model rejects
  longint      lookup_job_cycles[$];        // acceptance of valid jobs
  longint      lookup_job_tiles[$];         // window tiles of those jobs, summed from the first
  logic [31:0] counter_loaded[4] = '{0, 0, 0, 0};
  longint      counter_load_cycle[4] = '{0, 0, 0, 0};
  int          counter_loads[4] = '{0, 0, 0, 0};     // loads so far, so a read knows its load

  // Every lane's L1 is empty at the start of a cache epoch (core reset or invalidate), so a
  // lane makes at least one request for each tile that its windows use in the epoch.
  int          cache_epoch = 0;
  int          lookup_cold_epoch = 0;       // first epoch that started after the lookup counter's load
  int          job_epoch[int];              // by job order
  int          cold_tiles[int];             // by epoch, tiles new to their lane
  bit          lane_tile_seen[longint];

  function automatic int window_tile_total(lane_job_t job);
    int total;
    if (job.invalid) return 0;
    total = 0;
    for (int index = 0; index < window_count(job); index++) begin
      tile_list_t list;
      list = window_tiles(job, subblock_row(job, index), subblock_column(job, index));
      total += list.count;
    end
    return total;
  endfunction

  function automatic void note_accepted_events(job_record_t record);
    int tiles;
    if (record.expected.invalid || (record.has_alternative && record.alternative.invalid))
      invalid_candidate_cycles.push_back(cycle);
    tiles = window_tile_total(record.expected);
    if (record.has_alternative && window_tile_total(record.alternative) > tiles) tiles = window_tile_total(record.alternative);
    if (tiles != 0) begin
      lookup_job_cycles.push_back(cycle);
      if (lookup_job_tiles.size() == 0) lookup_job_tiles.push_back(longint'(tiles));
      else lookup_job_tiles.push_back(lookup_job_tiles[lookup_job_tiles.size() - 1] + longint'(tiles));
    end
    job_epoch[record.order] = cache_epoch;
  endfunction

  function automatic void note_completed_events(job_record_t record, int lane);
    int epoch;
    if (record.expected.invalid) begin
      invalid_verdict_cycles.push_back(record.accept_cycle);
      return;
    end
    epoch = job_epoch.exists(record.order) ? job_epoch[record.order] : -1;
    if (epoch < 0) return;
    for (int index = 0; index < window_count(record.expected); index++) begin
      tile_list_t list;
      list = window_tiles(record.expected, subblock_row(record.expected, index), subblock_column(record.expected, index));
      for (int tile = 0; tile < list.count; tile++) begin
        longint key;
        key = (longint'(epoch) << 40) | (longint'(lane) << 36) | longint'(list.tile[tile]);
        if (!lane_tile_seen.exists(key)) begin
          lane_tile_seen[key] = 1'b1;
          if (cold_tiles.exists(epoch)) cold_tiles[epoch]++;
          else cold_tiles[epoch] = 1;
        end
      end
    end
  endfunction

  // Lists of event cycles, searched in place since they grow long
  localparam int ListJobs = 0;
  localparam int ListMisses = 1;
  localparam int ListHeaders = 2;
  localparam int ListCandidates = 3;
  localparam int ListLookupJobs = 4;

  function automatic int list_size(int list);
    case (list)
      ListJobs:       return job_event_cycles.size();
      ListMisses:     return miss_event_cycles.size();
      ListHeaders:    return invalid_header_cycles.size();
      ListCandidates: return invalid_candidate_cycles.size();
      default:        return lookup_job_cycles.size();
    endcase
  endfunction

  function automatic longint list_entry(int list, int index);
    case (list)
      ListJobs:       return job_event_cycles[index];
      ListMisses:     return miss_event_cycles[index];
      ListHeaders:    return invalid_header_cycles[index];
      ListCandidates: return invalid_candidate_cycles[index];
      default:        return lookup_job_cycles[index];
    endcase
  endfunction

  function automatic int list_up_to(int list, longint last);
    int low;
    int high;
    low = 0;
    high = list_size(list);
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (list_entry(list, middle) <= last) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  function automatic int events_between(int list, longint first, longint last);
    int count;
    count = list_up_to(list, last) - list_up_to(list, first - 1);
    return count < 0 ? 0 : count;
  endfunction

  // Valid jobs accepted in cycles first to last, and their window tiles
  function automatic longint lookup_tiles_between(longint first, longint last);
    int low;
    int high;
    low = list_up_to(ListLookupJobs, first - 1);
    high = list_up_to(ListLookupJobs, last);
    if (high <= low) return 0;
    return lookup_job_tiles[high - 1] - (low == 0 ? 0 : lookup_job_tiles[low - 1]);
  endfunction

  // The core reset clears every counter and both caches.
  function automatic void counters_cleared();
    job_event_cycles.delete();
    miss_event_cycles.delete();
    invalid_header_cycles.delete();
    invalid_candidate_cycles.delete();
    invalid_verdict_cycles.delete();
    lookup_job_cycles.delete();
    lookup_job_tiles.delete();
    for (int counter = 0; counter < 4; counter++) begin
      counter_loaded[counter] = '0;
      counter_load_cycle[counter] = 0;
      counter_loads[counter]++;
    end
    cache_epoch++;
    lookup_cold_epoch = cache_epoch;
  endfunction

  function automatic int allocate_tag();
    for (int attempt = 0; attempt < 256; attempt++) begin
      int tag;
      tag = next_tag;
      next_tag = (next_tag + 1) % 256;
      if (!tag_busy[tag]) begin
        tag_busy[tag] = 1'b1;
        return tag;
      end
    end
    fail("no free job tag");
    return 0;
  endfunction

  function automatic void push_job(top_job_t job);
    job.tag = 8'(allocate_tag());
    job_queue.push_back(job);
  endfunction

  function automatic void accept_job(top_job_t job);
    job_record_t record;
    reference_t reference;
    if (outstanding.exists(int'(job.tag))) begin
      fail($sformatf("job tag %0d accepted while a job with that tag is open", job.tag));
    end
    reference = shadow_reference(int'(job.ref_index), 1'b0);
    record.job = job;
    record.expected = top_lane_job(job, reference);
    record.has_alternative = pending_touches(int'(job.ref_index));
    record.alternative = top_lane_job(job, shadow_reference(int'(job.ref_index), 1'b1));
    record.resolved = !record.has_alternative;
    record.order = order_counter;
    record.accept_cycle = cycle;
    record.received = 0;
    record.lane = -1;
    if (outstanding.num() <= 1) predecessor[order_counter] = previous_order;
    previous_order = order_counter;
    note_tiles(record.expected);
    if (record.has_alternative) note_tiles(record.alternative);
    note_accepted_events(record);
    order_counter++;
    jobs_accepted++;
    outstanding[int'(job.tag)] = record;
  endfunction

  function automatic void note_tiles(lane_job_t job);
    if (job.invalid) return;
    note_rows(job);
    for (int index = 0; index < window_count(job); index++) begin
      tile_list_t list;
      list = window_tiles(job, subblock_row(job, index), subblock_column(job, index));
      for (int tile = 0; tile < list.count; tile++) job_tile[longint'(list.tile[tile])] = 1'b1;
    end
  endfunction

  function automatic void check_round_robin();
    foreach (predecessor[order]) begin
      int expected;
      if (!lane_of_order.exists(order)) continue;
      if (predecessor[order] < 0) expected = 0;
      else if (lane_of_order.exists(predecessor[order])) expected = (lane_of_order[predecessor[order]] + 1) % 4;
      else continue;
      round_robin_checked++;
      if (lane_of_order[order] != expected) begin
        fail($sformatf("job %0d went to lane %0d with every job slot free, expected lane %0d", order,
                       lane_of_order[order], expected));
      end
    end
  endfunction

  // Jobs and windows in flight are dropped by the core reset.
  function automatic void drop_jobs();
    jobs_dropped += outstanding.num();
    foreach (outstanding[tag]) tag_busy[tag] = 1'b0;
    outstanding.delete();
    for (int lane = 0; lane < 4; lane++) lane_open_tag[lane] = -1;
    previous_order = -1;
  endfunction

  function automatic void drop_queued_jobs();
    foreach (job_queue[index]) tag_busy[job_queue[index].tag] = 1'b0;
    job_queue.delete();
  endfunction

  // WINDOW CHECK
  // Returns an empty string when the window matches the lane job. Each tile of the window
  // must read either its memory samples or, after an AXI error on it, zeros; ERROR is set
  // exactly when some tile reads zeros.
  function automatic string compare_window(lane_job_t job, int index, window_t beats, int beat_count);
    logic [159:0] expected_header;
    logic [159:0] header;
    int row;
    int column;
    bit tile_correct[longint];
    bit tile_zero[longint];
    int wrong;
    int zero_tiles;
    string first_wrong;
    projection_t projection;
    header = beats[0];
    if (job.invalid) begin
      row = 0;
      column = 0;
      if (index != 0) return "second window of an invalid job";
    end
    else begin
      row = subblock_row(job, index);
      column = subblock_column(job, index);
    end
    expected_header = window_header(job, row, column);
    if ((header & ~(160'd1 << 15)) != expected_header) begin
      return $sformatf("header %h, expected %h", header[127:0], expected_header[127:0]);
    end
    if (job.invalid) begin
      if (header[15]) return "ERROR on an invalid job";
      if (beat_count != 1) return "rows after an invalid header";
      return "";
    end
    if (beat_count != 16) return $sformatf("%0d beats", beat_count);

    wrong = 0;
    first_wrong = "";
    projection = project(job, row, column);
    for (int r = 0; r < 15; r++) begin
      if (beats[r + 1][159:150] != 0) begin
        wrong++;
        if (first_wrong == "") first_wrong = $sformatf("row %0d bits [159:150] not 0", r);
      end
      for (int k = 0; k < 15; k++) begin
        sample_position_t position;
        logic [9:0] expected;
        logic [9:0] actual;
        position = projected_position(job, projection, r, k);
        expected = sample_value(generation(position.tile), position.tile, position.x, position.y);
        actual = beats[r + 1][10 * k +: 10];
        if (actual == expected) begin
          tile_correct[longint'(position.tile)] = 1'b1;
        end
        else if (actual == 0 && error_returned.exists(longint'(position.tile))) begin
          tile_zero[longint'(position.tile)] = 1'b1;
        end
        else begin
          wrong++;
          if (first_wrong == "") begin
            first_wrong = $sformatf("row %0d sample %0d is %0d, expected %0d (tile %h x %0d y %0d generation %0d)",
                                    r, k, actual, expected, position.tile, position.x, position.y,
                                    generation(position.tile));
          end
        end
      end
    end
    if (wrong != 0) return $sformatf("%0d samples wrong, first %s", wrong, first_wrong);

    zero_tiles = 0;
    foreach (tile_zero[tile]) begin
      zero_tiles++;
      if (tile_correct.exists(tile)) return $sformatf("tile %h partly zero", tile);
    end
    if (header[15] != (zero_tiles != 0)) begin
      return $sformatf("ERROR flag %0d with %0d tiles read as zeros", header[15], zero_tiles);
    end
    return "";
  endfunction

  function automatic void check_window(int lane, window_t beats, int beat_count);
    job_record_t record;
    int tag;
    string mismatch;
    string alternative_mismatch;
    tag = int'(beats[0][7:0]);
    windows_received++;
    if (!outstanding.exists(tag)) begin
      fail($sformatf("lane %0d window with tag %0d, which no open job has (header %h)",
                     lane, tag, beats[0][127:0]));
      return;
    end
    record = outstanding[tag];

    if (record.lane < 0) begin
      if (lane_open_tag[lane] >= 0) begin
        fail($sformatf("lane %0d starts job %0d before job %0d has finished", lane, tag,
                       lane_open_tag[lane]));
      end
      if (record.order <= lane_last_sequence[lane]) begin
        fail($sformatf("lane %0d returns job %0d out of job order", lane, tag));
      end
      record.lane = lane;
      lane_of_order[record.order] = lane;
      lane_open_tag[lane] = tag;
      lane_last_sequence[lane] = record.order;
      lane_jobs[lane]++;
    end
    else if (record.lane != lane) begin
      fail($sformatf("job %0d window on lane %0d after lane %0d", tag, lane, record.lane));
    end

    mismatch = compare_window(record.expected, record.received, beats, beat_count);
    if (mismatch != "" && !record.resolved) begin
      alternative_mismatch = compare_window(record.alternative, record.received, beats, beat_count);
      if (alternative_mismatch == "") begin
        record.expected = record.alternative;
        mismatch = "";
      end
    end
    record.resolved = 1'b1;
    if (mismatch != "") begin
      fail($sformatf("lane %0d job %0d window %0d: %s", lane, tag, record.received, mismatch));
    end
    if (beats[0][15]) windows_flagged++;
    if (beats[0][14]) begin
      invalid_headers++;
      invalid_header_cycles.push_back(cycle);
    end

    record.received++;
    lane_windows[lane]++;
    window_done_cycle[lane].push_back(cycle);
    if (record.received == window_count(record.expected) || beats[0][16]) begin
      if (record.received != window_count(record.expected)) begin
        fail($sformatf("job %0d ends after %0d of %0d windows", tag, record.received,
                       window_count(record.expected)));
      end
      note_completed_events(record, lane);
      outstanding.delete(tag);
      lane_of_tag[tag] = lane;
      tag_busy[tag] = 1'b0;
      lane_open_tag[lane] = -1;
      jobs_completed++;
    end
    else begin
      outstanding[tag] = record;
    end
  endfunction

endpackage
