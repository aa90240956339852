package rfs_lane_tb_pkg;

  import rfs_pkg::*;

  typedef logic [33:0] tile_t;

  typedef rfs_ref_pkg::reference_t reference_t;

  // A tile with its coordinates in the plane, since the caches index by both
  typedef struct packed {
    tile_t addr;
    int    tx;
    int    ty;
  } place_t;

  // Address, row and column as the miss and fill ports carry them
  typedef logic [39:0] request_key_t;

  // Bank count of the lane under test, from +l1_banks (the lane's default is 4)
  int l1_banks = 4;

  // WARP MODEL
  typedef struct packed {
    logic signed [31:0] mat0;
    logic signed [31:0] mat1;
    logic signed [31:0] mat2;
    logic signed [31:0] mat3;
    logic signed [31:0] mat4;
    logic signed [31:0] mat5;
  } warp_t;

  // RANDOM NUMBERS
  // A generator of our own, so both simulators draw the same sequence from one seed.
  function automatic int unsigned next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[47:16];
  endfunction

  function automatic int random_range(inout logic [63:0] state, input int low, input int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(next_random(state) % span);
  endfunction

  // FAILURE
  function automatic void bench_fail(string text);
    $display("ERROR: %s", text);
    $display("BENCH FAIL");
    $error("%s", text);
    $finish;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    return value < low ? low : value > high ? high : value;
  endfunction

  // JOB BUILDING
  // A local-model job through the reference model's setup and geometry, as the top builds it.
  function automatic lane_job_t make_job(reference_t reference, int ref_index, int plane, int tag,
                                         int x, int y, int w8m1, int h8m1, warp_t warp);
    rfs_ref_pkg::top_job_t job;
    job = '0;
    job.tag = tag[7:0];
    job.ref_index = ref_index[2:0];
    job.plane = plane[1:0];
    job.local_model = 1'b1;
    job.x = x[12:0];
    job.y = y[12:0];
    job.w8m1 = w8m1[2:0];
    job.h8m1 = h8m1[2:0];
    job.parameters = {warp.mat5, warp.mat4, warp.mat3, warp.mat2, warp.mat1, warp.mat0};
    return rfs_ref_pkg::to_lane_job(job, reference);
  endfunction

  // Affine model that moves the block centre by (dx, dy) samples of the plane.
  function automatic warp_t shift_warp(int x, int y, int w8m1, int h8m1, bit subx, bit suby,
                                       int dx, int dy, int shear2, int shear3, int shear4, int shear5);
    warp_t warp;
    longint center_x, center_y, mat0, mat1;
    warp.mat2 = 65536 + shear2;
    warp.mat3 = shear3;
    warp.mat4 = shear4;
    warp.mat5 = 65536 + shear5;
    center_x = longint'(x + 4 * (w8m1 + 1)) <<< subx;
    center_y = longint'(y + 4 * (h8m1 + 1)) <<< suby;
    mat0 = (longint'(dx) <<< (16 + subx)) - longint'(shear2) * center_x - longint'(shear3) * center_y;
    mat1 = (longint'(dy) <<< (16 + suby)) - longint'(shear4) * center_x - longint'(shear5) * center_y;
    warp.mat0 = 32'(clamp(mat0, -(longint'(1) <<< 31), (longint'(1) <<< 31) - 1));
    warp.mat1 = 32'(clamp(mat1, -(longint'(1) <<< 31), (longint'(1) <<< 31) - 1));
    return warp;
  endfunction

  // WINDOW GEOMETRY
  function automatic int window_count(lane_job_t job);
    return rfs_ref_pkg::window_count(job);
  endfunction

  function automatic void window_rectangle(lane_job_t job, int row, int col,
                                           output int tx0, output int tx1,
                                           output int ty0, output int ty1);
    rfs_ref_pkg::tile_rectangle_t rectangle;
    rectangle = rfs_ref_pkg::tile_rectangle(job, row, col);
    tx0 = rectangle.tx0;
    tx1 = rectangle.tx1;
    ty0 = rectangle.ty0;
    ty1 = rectangle.ty1;
  endfunction

  function automatic bit tile_listed(tile_t tile, tile_t tiles [$]);
    foreach (tiles[index]) begin
      if (tiles[index] == tile) return 1'b1;
    end
    return 1'b0;
  endfunction

  // EXPECTED WINDOW
  // The model's window, except that samples of a tile listed in error_tiles read 0 and
  // flag the window ERROR.
  function automatic void window_beats(lane_job_t job, int row, int col, int generation,
                                       tile_t error_tiles [$], output logic [159:0] beats [16]);
    rfs_ref_pkg::window_t window;
    rfs_ref_pkg::sample_position_t position;
    window = rfs_ref_pkg::expected_window(job, row, col, generation);
    for (int beat = 0; beat < 16; beat++) beats[beat] = window[beat];
    if (job.invalid || error_tiles.size() == 0) return;
    for (int r = 0; r < 15; r++) begin
      for (int k = 0; k < 15; k++) begin
        position = rfs_ref_pkg::sample_position(job, row, col, r, k);
        if (tile_listed(position.tile, error_tiles)) begin
          beats[r + 1][10 * k +: 10] = '0;
          beats[0][15] = 1'b1;
        end
      end
    end
  endfunction

  // Tiles of one window with their coordinates, rows top to bottom
  function automatic void window_places(lane_job_t job, int row, int col, inout place_t places [$]);
    rfs_ref_pkg::tile_rectangle_t rectangle;
    rectangle = rfs_ref_pkg::tile_rectangle(job, row, col);
    for (int ty = rectangle.ty0; ty <= rectangle.ty1; ty++) begin
      for (int tx = rectangle.tx0; tx <= rectangle.tx1; tx++) begin
        places.push_back('{addr: rfs_ref_pkg::tile_address(job, tx, ty), tx: tx, ty: ty});
      end
    end
  endfunction

  function automatic bit place_listed(place_t place, place_t places [$]);
    foreach (places[index]) begin
      if (places[index] == place) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Every tile that the job's windows cover, each once.
  function automatic void job_tiles(lane_job_t job, inout tile_t tiles [$]);
    place_t places [$];
    job_places(job, places);
    foreach (places[index]) begin
      if (!tile_listed(places[index].addr, tiles)) tiles.push_back(places[index].addr);
    end
  endfunction

  // Every tile position that the job's windows cover, each once. Where the stride is below
  // the width, one address can stand at two positions.
  function automatic void job_places(lane_job_t job, inout place_t places [$]);
    place_t window [$];
    if (job.invalid) return;
    for (int row = 0; row <= int'(job.h8m1); row++) begin
      for (int col = 0; col <= int'(job.w8m1); col++) begin
        window.delete();
        window_places(job, row, col, window);
        foreach (window[index]) begin
          if (!place_listed(window[index], places)) places.push_back(window[index]);
        end
      end
    end
  endfunction

  // CACHE INDEXES
  function automatic int l1_bank(int tx, int ty);
    return rfs_ref_pkg::l1_bank(tx, ty, l1_banks);
  endfunction

  function automatic logic [7:0] l1_line(place_t place);
    return 8'(rfs_ref_pkg::l1_line(place.addr, place.tx, place.ty, l1_banks));
  endfunction

  // Row and column bits are enough for the bank and the line
  function automatic place_t port_place(tile_t addr, logic [3:0] row, logic [1:0] column);
    return '{addr: addr, tx: int'(column), ty: int'(row)};
  endfunction

  function automatic request_key_t request_key(tile_t addr, int tx, int ty);
    return {addr, 4'(ty), 2'(tx)};
  endfunction

endpackage
