`timescale 1ns / 1ps
module rfs_lane_l2 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         miss_valid,
  output logic         miss_ready,
  input  logic [33:0]  miss_addr,
  input  logic [3:0]   miss_row,
  input  logic [1:0]   miss_column,
  output logic         fill_valid,
  output logic [33:0]  fill_addr,
  output logic [3:0]   fill_row,
  output logic [1:0]   fill_column,
  output logic [511:0] fill_data,
  output logic         fill_error
);

  import rfs_pkg::*;
  import rfs_lane_tb_pkg::*;

  // MEMORY AND SETTINGS
  // Latencies count from the request's cycle on the miss port to the cycle in which the
  // lane's fill input register holds the fill, so 7 is an L2 hit; the fill is on the port
  // one cycle earlier.
  int    generation = 0;
  tile_t error_tiles [$];
  int    latency_min = 7;
  int    latency_max = 7;
  int    latency_floor = 6;          // an L2 entry that retires as the request merges
  int    ready_percent = 100;
  int    stall_permille = 0;         // chance per cycle that a long stall of miss_ready starts
  int    stall_left = 0;
  int    most_pending = 0;
  bit    shuffle = 1'b1;             // due fills leave in random order
  bit    hold_fills = 1'b0;          // new requests wait for release_held
  bit    needed [request_key_t];     // tile positions of the jobs accepted since the caches were cleared
  tile_t error_once [$];             // the next request of each of these tiles gets an error

  // SHADOW L1
  // 256 lines over all banks, each line found from the tile's address, row and column.
  tile_t shadow_tile [256];
  bit    shadow_valid [256];

  // PENDING FILLS
  typedef struct packed {
    tile_t  tile;
    logic [3:0] row;
    logic [1:0] column;
    longint request_cycle;
    longint due;
    bit     error;
    bit     held;
  } pending_t;

  pending_t pending [$];

  longint     cycle = 0;
  longint     request_cycle_of [tile_t];   // last request of each tile
  int         request_count_of [tile_t];
  request_key_t requests_of [tile_t][$];   // row and column of each request of a tile since clear_log
  longint     fill_cycle_of [tile_t];      // port cycle of each tile's first fill since clear_log
  int         requests = 0;
  int         fills = 0;
  int         error_fills = 0;
  tile_t      last_request = '0;
  tile_t      watch_tile = '0;
  int         watch_requests = 0;
  bit         request_stalled = 1'b0;
  request_key_t stalled_key = '0;
  logic [63:0] random_state = 64'h5DEECE66D1234567;
  logic [63:0] noise_state = 64'h0123456789ABCDEF;

  initial begin
    miss_ready = 1'b0;
    fill_valid = 1'b0;
    fill_addr  = '0;
    fill_row   = '0;
    fill_column = '0;
    fill_data  = '0;
    fill_error = 1'b0;
    foreach (shadow_valid[line]) begin
      shadow_valid[line] = 1'b0;
      shadow_tile[line] = '0;
    end
  end

  // CONTROL FROM THE BENCH
  task automatic seed(int value);
    random_state = 64'h5DEECE66D1234567 ^ (64'(value) * 64'h9E3779B97F4A7C15);
    noise_state = 64'h0123456789ABCDEF ^ (64'(value) * 64'hC2B2AE3D27D4EB4F);
    void'(next_random(random_state));
  endtask

  task automatic set_latency(int low, int high);
    latency_min = low;
    latency_max = high;
  endtask

  // The memory changes and the lane's L1 is cleared, by an invalidate or a reset.
  task automatic clear_caches();
    generation++;
    foreach (shadow_valid[line]) shadow_valid[line] = 1'b0;
    needed.delete();
  endtask

  function automatic bit shadow_holds(place_t place);
    logic [7:0] line;
    line = l1_line(place);
    return shadow_valid[line] && shadow_tile[line] == place.addr;
  endfunction

  function automatic bit shadow_holds_anywhere(tile_t tile);
    foreach (shadow_valid[line]) begin
      if (shadow_valid[line] && shadow_tile[line] == tile) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int pending_bank(int index);
    return l1_bank(int'(pending[index].column), int'(pending[index].row));
  endfunction

  function automatic int held_count();
    int count;
    count = 0;
    foreach (pending[index]) begin
      if (pending[index].held) count++;
    end
    return count;
  endfunction

  // Held fills leave from cycle start on, one every spacing cycles, in request order or
  // grouped by bank, never before the latency floor.
  task automatic release_held(longint start, int spacing, bit by_bank);
    longint slot;
    longint earliest;
    slot = start;
    for (int bank = 0; bank < l1_banks; bank++) begin
      foreach (pending[index]) begin
        if (pending[index].held && (!by_bank || pending_bank(index) == bank)) begin
          earliest = pending[index].request_cycle + latency_floor - 1;
          pending[index].due = slot < earliest ? earliest : slot;
          pending[index].held = 1'b0;
          slot += spacing;
        end
      end
    end
  endtask

  // One held fill leaves with fill_valid in the given port cycle. A cycle the latency floor
  // forbids fails, since the case that needs it cannot be made.
  task automatic release_tile(tile_t tile, longint port_cycle);
    foreach (pending[index]) begin
      if (pending[index].held && pending[index].tile == tile) begin
        if (port_cycle < pending[index].request_cycle + latency_floor - 1)
          bench_fail($sformatf("fill of tile %h cannot leave in cycle %0d, %0d cycles after its request",
                               tile, port_cycle, port_cycle - pending[index].request_cycle));
        pending[index].due = port_cycle;
        pending[index].held = 1'b0;
        return;
      end
    end
    bench_fail($sformatf("no held fill of tile %h to release", tile));
  endtask

  function automatic void clear_log();
    request_cycle_of.delete();
    request_count_of.delete();
    requests_of.delete();
    fill_cycle_of.delete();
  endfunction

  function automatic bit take_error_once(tile_t tile);
    foreach (error_once[index]) begin
      if (error_once[index] == tile) begin
        error_once.delete(index);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // REQUESTS AND FILLS
  always @(posedge clk) begin
    int choice;
    int candidates;
    logic [7:0] line;
    logic [511:0] data;
    place_t place;
    if (!rst_n) begin
      request_stalled = 1'b0;
      pending.delete();
      foreach (shadow_valid[index]) shadow_valid[index] = 1'b0;
      needed.delete();
      miss_ready <= next_random(random_state) % 2 == 0;
      fill_valid <= 1'b0;
      fill_addr  <= 34'(next_random(random_state));
      fill_row   <= 4'(next_random(random_state));
      fill_column <= 2'(next_random(random_state));
      fill_error <= 1'b0;
    end else begin
      // A request stays offered, unchanged, until it is taken.
      if (request_stalled && (miss_valid !== 1'b1 || {miss_addr, miss_row, miss_column} !== stalled_key))
        bench_fail($sformatf("request for tile %h withdrawn or changed before miss_ready", stalled_key[39:6]));
      request_stalled = miss_valid === 1'b1 && !miss_ready;
      stalled_key = {miss_addr, miss_row, miss_column};
      if ($isunknown(miss_valid)) bench_fail($sformatf("miss_valid is unknown in cycle %0d", cycle));

      // One address may be open once in each bank, each request with its own coordinates.
      if (miss_valid && miss_ready) begin
        if ($isunknown({miss_addr, miss_row, miss_column}))
          bench_fail($sformatf("miss_addr, miss_row or miss_column unknown in cycle %0d", cycle));
        place = port_place(miss_addr, miss_row, miss_column);
        if (!needed.exists({miss_addr, miss_row, miss_column}))
          bench_fail($sformatf("request for tile %h at row %0d column %0d, which no accepted window covers there",
                               miss_addr, miss_row, miss_column));
        foreach (pending[index]) begin
          if (pending[index].tile == miss_addr && pending_bank(index) == l1_bank(place.tx, place.ty))
            bench_fail($sformatf("second request for tile %h in bank %0d while its first is open", miss_addr,
                                 l1_bank(place.tx, place.ty)));
        end
        if (fill_valid && fill_addr == miss_addr && l1_bank(int'(fill_column), int'(fill_row)) == l1_bank(place.tx, place.ty))
          bench_fail($sformatf("request for tile %h in the cycle of its fill to the same bank", miss_addr));
        if (shadow_holds(place))
          bench_fail($sformatf("request for tile %h, which the L1 holds since its fill", miss_addr));
        pending.push_back('{tile: miss_addr, row: miss_row, column: miss_column, request_cycle: cycle,
                            due: cycle + longint'(random_range(random_state, latency_min, latency_max)) - 1,
                            error: tile_listed(miss_addr, error_tiles) || take_error_once(miss_addr),
                            held: hold_fills});
        request_cycle_of[miss_addr] = cycle;
        request_count_of[miss_addr] = request_count_of.exists(miss_addr) ? request_count_of[miss_addr] + 1 : 1;
        requests_of[miss_addr].push_back({miss_addr, miss_row, miss_column});
        if (pending.size() > 32)
          bench_fail($sformatf("%0d requests open, more than the miss table's 32 entries", pending.size()));
        if (pending.size() > most_pending) most_pending = pending.size();
        requests++;
        last_request = miss_addr;
        if (miss_addr == watch_tile) watch_requests++;
      end

      choice = -1;
      candidates = 0;
      foreach (pending[index]) begin
        if (!pending[index].held && pending[index].due <= cycle + 1) begin
          candidates++;
          if (choice < 0 || (shuffle ? next_random(random_state) % candidates == 0
                                     : pending[index].due < pending[choice].due))
            choice = index;
        end
      end

      if (choice >= 0) begin
        data = rfs_ref_pkg::tile_line(generation, pending[choice].tile);
        if (pending[choice].error) begin
          for (int word = 0; word < 16; word++) data[32 * word +: 32] = next_random(noise_state);
          error_fills++;
        end else begin
          line = l1_line(port_place(pending[choice].tile, pending[choice].row, pending[choice].column));
          shadow_valid[line] = 1'b1;
          shadow_tile[line] = pending[choice].tile;
        end
        fill_valid <= 1'b1;
        fill_addr  <= pending[choice].tile;
        fill_row   <= pending[choice].row;
        fill_column <= pending[choice].column;
        fill_data  <= data;
        fill_error <= pending[choice].error;
        if (!fill_cycle_of.exists(pending[choice].tile)) fill_cycle_of[pending[choice].tile] = cycle + 1;
        fills++;
        pending.delete(choice);
      end else begin
        // Another lane's fill passes on the shared bus, sometimes for a tile this lane awaits.
        fill_valid <= 1'b0;
        if (pending.size() > 0 && next_random(random_state) % 4 == 0) begin
          choice = int'(next_random(random_state) % pending.size());
          fill_addr <= pending[choice].tile;
          fill_row <= pending[choice].row;
          fill_column <= pending[choice].column;
        end else begin
          fill_addr <= 34'(next_random(random_state));
          fill_row <= 4'(next_random(random_state));
          fill_column <= 2'(next_random(random_state));
        end
        for (int word = 0; word < 16; word++) data[32 * word +: 32] = next_random(noise_state);
        fill_data  <= data;
        fill_error <= next_random(random_state) % 2 == 0;
      end

      if (stall_left == 0 && int'(next_random(random_state) % 1000) < stall_permille)
        stall_left = random_range(random_state, 20, 300);
      if (stall_left > 0) begin
        miss_ready <= 1'b0;
        stall_left--;
      end else begin
        miss_ready <= int'(next_random(random_state) % 100) < ready_percent;
      end
    end
    cycle++;
  end

endmodule
