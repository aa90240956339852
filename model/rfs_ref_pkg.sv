package rfs_ref_pkg;

  import rfs_pkg::lane_job_t;

  // AV1 CONSTANTS
  localparam int WarpedModelPrecisionBits = 16;
  localparam int WarpParamReduceBits      = 6;
  localparam int DivLutBits               = 8;
  localparam int DivLutPrecisionBits      = 14;
  localparam int DivLutEntries            = 257;

  // APB REGISTER MAP
  localparam logic [11:0] RegisterId         = 12'h000;
  localparam logic [11:0] RegisterControl    = 12'h004;
  localparam logic [11:0] RegisterStatus     = 12'h008;
  localparam logic [11:0] RegisterErrorLow   = 12'h00C;
  localparam logic [11:0] RegisterErrorHigh  = 12'h010;
  localparam logic [11:0] RegisterReference  = 12'h100;
  localparam int          ReferenceSpacing   = 'h40;
  localparam int          OffsetSize         = 'h18;
  localparam int          OffsetFormat       = 'h1C;
  localparam int          OffsetBase         = 'h20;
  localparam int          OffsetStride       = 'h38;
  localparam int          ReferenceRegisters = 15;
  localparam logic [31:0] IdValue            = 32'h52465301;
  localparam int          StatusDraining     = 0;
  localparam int          StatusAxiError     = 1;
  localparam int          StatusIdle         = 2;
  localparam logic [11:0] RegisterJobCount     = 12'h020;
  localparam logic [11:0] RegisterInvalidCount = 12'h024;
  localparam logic [11:0] RegisterLookupCount  = 12'h028;
  localparam logic [11:0] RegisterMissCount    = 12'h02C;
  localparam int          CounterDelay         = 2;     // clk cycles from an event to its count

  // TOP JOB
  typedef struct packed {
    logic [255:64] parameters;  // WM5 in [255:224] down to WM0 in [95:64]
    logic [17:0]   reserved;
    logic [2:0]    h8m1;
    logic [2:0]    w8m1;
    logic [12:0]   y;
    logic [12:0]   x;
    logic          local_model;
    logic [1:0]    plane;
    logic [2:0]    ref_index;
    logic [7:0]    tag;
  } top_job_t;

  // REFERENCE REGISTERS
  typedef struct packed {
    logic [5:0][31:0] wm;              // global parameters, WM0 in wm[0]
    logic [12:0]      width;
    logic [12:0]      height;
    logic             subx;
    logic             suby;
    logic [2:0][33:0] base;            // tile address of Y, U, V
    logic [11:0]      luma_stride;
    logic [11:0]      chroma_stride;
  } reference_t;

  typedef struct packed {
    logic        subx;
    logic        suby;
    logic [12:0] lastx;
    logic [12:0] lasty;
    logic [33:0] base;
    logic [11:0] stride;
  } plane_geometry_t;

  typedef struct packed {
    int  shift;
    longint factor;
  } divisor_t;

  typedef struct packed {
    logic signed [15:0] alpha;
    logic signed [15:0] beta;
    logic signed [15:0] gamma;
    logic signed [15:0] delta;
    logic               valid;
  } shear_t;

  typedef struct packed {
    int ix4;
    int iy4;
    logic [15:0] sx4;
    logic [15:0] sy4;
  } projection_t;

  typedef struct packed {
    int tx0;
    int tx1;
    int ty0;
    int ty1;
  } tile_rectangle_t;

  typedef struct packed {
    int               count;
    logic [14:0][33:0] tile;
  } tile_list_t;

  typedef struct packed {
    logic [33:0] tile;
    int x;
    int y;
  } sample_position_t;

  typedef logic [15:0][159:0] window_t;

  // INTEGER HELPERS
  function automatic longint clip3(longint low, longint high, longint value);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint absolute(longint value);
    return value < 0 ? -value : value;
  endfunction

  function automatic longint round2(longint value, int bits);
    if (bits == 0) return value;
    return (value + (longint'(1) <<< (bits - 1))) >>> bits;
  endfunction

  function automatic longint round2_signed(longint value, int bits);
    return value >= 0 ? round2(value, bits) : -round2(-value, bits);
  endfunction

  function automatic int floor_log2(longint value);
    int result;
    result = -1;
    while (value > 0) begin
      value = value >>> 1;
      result++;
    end
    return result;
  endfunction

  // DIVISOR LOOKUP
  // The table is round(2^22 / (256 + i)); the self-test holds it to published entries.
  function automatic int div_lut(int index);
    longint numerator;
    numerator = longint'(1) <<< 23;
    return int'((numerator / (256 + index) + 1) / 2);
  endfunction

  function automatic divisor_t resolve_divisor(longint d);
    divisor_t result;
    int n;
    longint e;
    longint f;
    n = floor_log2(absolute(d));
    e = absolute(d) - (longint'(1) <<< n);
    if (n > DivLutBits) f = round2(e, n - DivLutBits);
    else f = e <<< (DivLutBits - n);
    result.shift = n + DivLutPrecisionBits;
    result.factor = d < 0 ? -longint'(div_lut(int'(f))) : longint'(div_lut(int'(f)));
    return result;
  endfunction

  // SETUP SHEAR PROCESS
  function automatic shear_t setup_shear(logic [5:0][31:0] mat);
    shear_t result;
    longint mat2;
    longint mat3;
    longint mat4;
    longint mat5;
    longint alpha0;
    longint beta0;
    longint gamma0;
    longint delta0;
    longint alpha;
    longint beta;
    longint gamma;
    longint delta;
    divisor_t divisor;
    mat2 = longint'($signed(mat[2]));
    mat3 = longint'($signed(mat[3]));
    mat4 = longint'($signed(mat[4]));
    mat5 = longint'($signed(mat[5]));

    alpha0 = clip3(-32768, 32767, mat2 - (longint'(1) <<< WarpedModelPrecisionBits));
    beta0  = clip3(-32768, 32767, mat3);
    divisor = resolve_divisor(mat2);
    gamma0 = clip3(-32768, 32767,
                   round2_signed((mat4 <<< WarpedModelPrecisionBits) * divisor.factor, divisor.shift));
    delta0 = clip3(-32768, 32767,
                   mat5 - round2_signed(mat3 * mat4 * divisor.factor, divisor.shift)
                   - (longint'(1) <<< WarpedModelPrecisionBits));

    alpha = round2_signed(alpha0, WarpParamReduceBits) <<< WarpParamReduceBits;
    beta  = round2_signed(beta0, WarpParamReduceBits) <<< WarpParamReduceBits;
    gamma = round2_signed(gamma0, WarpParamReduceBits) <<< WarpParamReduceBits;
    delta = round2_signed(delta0, WarpParamReduceBits) <<< WarpParamReduceBits;

    result.alpha = 16'(alpha);
    result.beta  = 16'(beta);
    result.gamma = 16'(gamma);
    result.delta = 16'(delta);
    result.valid = (4 * absolute(alpha) + 7 * absolute(beta) < (longint'(1) <<< WarpedModelPrecisionBits))
                && (4 * absolute(gamma) + 4 * absolute(delta) < (longint'(1) <<< WarpedModelPrecisionBits));
    return result;
  endfunction

  // JOB PARAMETERS AND CHECKS
  function automatic logic [5:0][31:0] job_parameters(top_job_t job, reference_t reference);
    if (job.local_model) return job.parameters;
    return reference.wm;
  endfunction

  // Empty string for a valid job, else the first rule that rejects it.
  function automatic string invalid_reason(top_job_t job, reference_t reference);
    logic [5:0][31:0] mat;
    shear_t shear;
    longint limit;
    if (job.ref_index == 3'd7) return "reference 7";
    if (job.plane == 2'd3) return "plane 3";
    if (reference.width == 0 || reference.height == 0) return "unprogrammed reference";
    mat = job_parameters(job, reference);
    limit = longint'(1) <<< 17;
    for (int index = 2; index < 6; index++) begin
      if (longint'($signed(mat[index])) < -limit || longint'($signed(mat[index])) > limit - 1)
        return "parameter range";
    end
    if ($signed(mat[2]) <= 0) return "WM2 not positive";
    shear = setup_shear(mat);
    if (!shear.valid) return "shear limits";
    return "";
  endfunction

  function automatic bit job_invalid(top_job_t job, reference_t reference);
    return invalid_reason(job, reference) != "";
  endfunction

  // PLANE GEOMETRY
  function automatic plane_geometry_t plane_geometry(reference_t reference, int plane);
    plane_geometry_t geometry;
    int subx;
    int suby;
    subx = plane == 0 ? 0 : int'(reference.subx);
    suby = plane == 0 ? 0 : int'(reference.suby);
    geometry.subx = 1'(subx);
    geometry.suby = 1'(suby);
    geometry.lastx = 13'(((int'(reference.width) + subx) >> subx) - 1);
    geometry.lasty = 13'(((int'(reference.height) + suby) >> suby) - 1);
    geometry.base = reference.base[plane > 2 ? 0 : plane];
    geometry.stride = plane == 0 ? reference.luma_stride : reference.chroma_stride;
    return geometry;
  endfunction

  // JOB TO LANE JOB
  // An invalid job keeps only tag, reference, plane and the flag; the rest is zero.
  function automatic lane_job_t to_lane_job(top_job_t job, reference_t reference);
    lane_job_t lane_job;
    logic [5:0][31:0] mat;
    shear_t shear;
    plane_geometry_t geometry;
    lane_job = '0;
    lane_job.tag = job.tag;
    lane_job.ref_index = job.ref_index;
    lane_job.plane = job.plane;
    if (job_invalid(job, reference)) begin
      lane_job.invalid = 1'b1;
      return lane_job;
    end

    mat = job_parameters(job, reference);
    shear = setup_shear(mat);
    geometry = plane_geometry(reference, int'(job.plane));
    lane_job.subx = geometry.subx;
    lane_job.suby = geometry.suby;
    lane_job.x = job.x;
    lane_job.y = job.y;
    lane_job.w8m1 = job.w8m1;
    lane_job.h8m1 = job.h8m1;
    lane_job.mat0 = mat[0];
    lane_job.mat1 = mat[1];
    lane_job.mat2 = 18'(mat[2]);
    lane_job.mat3 = 18'(mat[3]);
    lane_job.mat4 = 18'(mat[4]);
    lane_job.mat5 = 18'(mat[5]);
    lane_job.alpha = shear.alpha;
    lane_job.beta = shear.beta;
    lane_job.gamma = shear.gamma;
    lane_job.delta = shear.delta;
    lane_job.base = geometry.base;
    lane_job.stride = geometry.stride;
    lane_job.lastx = geometry.lastx;
    lane_job.lasty = geometry.lasty;
    return lane_job;
  endfunction

  // SUBBLOCKS
  function automatic int window_count(lane_job_t job);
    if (job.invalid) return 1;
    return (int'(job.w8m1) + 1) * (int'(job.h8m1) + 1);
  endfunction

  function automatic int window_beats(lane_job_t job);
    return job.invalid ? 1 : 16;
  endfunction

  function automatic int subblock_row(lane_job_t job, int index);
    return index / (int'(job.w8m1) + 1);
  endfunction

  function automatic int subblock_column(lane_job_t job, int index);
    return index % (int'(job.w8m1) + 1);
  endfunction

  // BLOCK WARP PROJECTION
  function automatic projection_t project(lane_job_t job, int row, int column);
    projection_t result;
    longint source_x;
    longint source_y;
    longint destination_x;
    longint destination_y;
    longint x4;
    longint y4;
    source_x = longint'((int'(job.x) + 8 * column + 4) << int'(job.subx));
    source_y = longint'((int'(job.y) + 8 * row + 4) << int'(job.suby));
    destination_x = longint'(job.mat2) * source_x + longint'(job.mat3) * source_y + longint'(job.mat0);
    destination_y = longint'(job.mat4) * source_x + longint'(job.mat5) * source_y + longint'(job.mat1);
    x4 = destination_x >>> int'(job.subx);
    y4 = destination_y >>> int'(job.suby);
    result.ix4 = int'(x4 >>> WarpedModelPrecisionBits);
    result.iy4 = int'(y4 >>> WarpedModelPrecisionBits);
    result.sx4 = x4[15:0];
    result.sy4 = y4[15:0];
    return result;
  endfunction

  // TILES
  function automatic tile_rectangle_t tile_rectangle(lane_job_t job, int row, int column);
    tile_rectangle_t rectangle;
    projection_t projection;
    projection = project(job, row, column);
    rectangle.tx0 = int'(clip3(0, longint'(job.lastx), projection.ix4 - 7)) >> 3;
    rectangle.tx1 = int'(clip3(0, longint'(job.lastx), projection.ix4 + 7)) >> 3;
    rectangle.ty0 = int'(clip3(0, longint'(job.lasty), projection.iy4 - 7)) >> 2;
    rectangle.ty1 = int'(clip3(0, longint'(job.lasty), projection.iy4 + 7)) >> 2;
    return rectangle;
  endfunction

  function automatic logic [33:0] tile_address(lane_job_t job, int tile_x, int tile_y);
    logic [33:0] offset;
    offset = 34'(longint'(tile_y) * longint'(job.stride) + longint'(tile_x));
    return job.base + offset;
  endfunction

  // Tiles of one window, rows top to bottom and columns left to right.
  function automatic tile_list_t window_tiles(lane_job_t job, int row, int column);
    tile_list_t list;
    tile_rectangle_t rectangle;
    list = '0;
    rectangle = tile_rectangle(job, row, column);
    for (int tile_y = rectangle.ty0; tile_y <= rectangle.ty1; tile_y++) begin
      for (int tile_x = rectangle.tx0; tile_x <= rectangle.tx1; tile_x++) begin
        list.tile[list.count] = tile_address(job, tile_x, tile_y);
        list.count++;
      end
    end
    return list;
  endfunction

  function automatic sample_position_t sample_position(lane_job_t job, int row, int column,
                                                        int window_row, int window_column);
    return projected_position(job, project(job, row, column), window_row, window_column);
  endfunction

  // The same from the window's projection, which callers that visit every sample work out once
  function automatic sample_position_t projected_position(lane_job_t job, projection_t projection,
                                                           int window_row, int window_column);
    sample_position_t position;
    int sample_x;
    int sample_y;
    sample_x = int'(clip3(0, longint'(job.lastx), projection.ix4 - 7 + window_column));
    sample_y = int'(clip3(0, longint'(job.lasty), projection.iy4 - 7 + window_row));
    position.tile = tile_address(job, sample_x >> 3, sample_y >> 2);
    position.x = sample_x & 7;
    position.y = sample_y & 3;
    return position;
  endfunction

  // SAMPLE MEMORY
  // Every 16-bit field of a tile is a hash of generation, tile address and position; the
  // six upper bits carry hash bits too, so a unit that keeps them is caught. A sample is
  // never 0, so the zeros of a tile read with an AXI error are told apart.
  function automatic logic [15:0] field_value(int generation, logic [33:0] tile, int x, int y);
    logic [63:0] hash;
    hash = 64'(tile) * 64'h9E3779B97F4A7C15;
    hash = hash ^ ((64'(generation) + 64'h5851F42D) * 64'hC2B2AE3D27D4EB4F);
    hash = hash ^ (64'(8 * y + x + 1) * 64'h165667B19E3779F9);
    hash = hash ^ (hash >> 29);
    hash = hash * 64'hBF58476D1CE4E5B9;
    hash = hash ^ (hash >> 32);
    if (hash[9:0] == 10'd0) hash[9:0] = 10'h155;
    return hash[15:0];
  endfunction

  function automatic logic [9:0] sample_value(int generation, logic [33:0] tile, int x, int y);
    logic [15:0] field;
    field = field_value(generation, tile, x, y);
    return field[9:0];
  endfunction

  function automatic logic [511:0] tile_line(int generation, logic [33:0] tile);
    logic [511:0] line;
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 8; x++) begin
        line[16 * (8 * y + x) +: 16] = field_value(generation, tile, x, y);
      end
    end
    return line;
  endfunction

  // EXPECTED WINDOW
  function automatic logic [159:0] window_header(lane_job_t job, int row, int column);
    logic [159:0] header;
    projection_t projection;
    header = '0;
    header[7:0] = job.tag;
    header[18:17] = job.plane;
    header[21:19] = job.ref_index;
    if (job.invalid) begin
      header[14] = 1'b1;
      header[16] = 1'b1;
      return header;
    end
    projection = project(job, row, column);
    header[10:8] = 3'(column);
    header[13:11] = 3'(row);
    header[16] = row == int'(job.h8m1) && column == int'(job.w8m1);
    header[47:32] = job.alpha;
    header[63:48] = job.beta;
    header[79:64] = job.gamma;
    header[95:80] = job.delta;
    header[111:96] = projection.sx4;
    header[127:112] = projection.sy4;
    return header;
  endfunction

  // Beat 0 is the header, beats 1 to 15 the rows; an invalid job has its header alone.
  // The samples are one loop of 225 rather than rows and columns, because the simulator
  // unrolls short loops of fixed length, which made a copy of the sample code for each sample.
  function automatic window_t expected_window(lane_job_t job, int row, int column, int generation);
    window_t window;
    projection_t projection;
    sample_position_t position;
    window = '0;
    window[0] = window_header(job, row, column);
    if (job.invalid) return window;
    projection = project(job, row, column);
    for (int sample = 0; sample < 225; sample++) begin
      position = projected_position(job, projection, sample / 15, sample % 15);
      window[1 + sample / 15][10 * (sample % 15) +: 10] = sample_value(generation, position.tile, position.x,
                                                                         position.y);
    end
    return window;
  endfunction

  // CACHE INDEXES
  // Both caches index by the tile's row as well as its address, so the coordinates travel
  // with every miss and fill.
  function automatic int bank_bits(int banks);
    return banks == 2 ? 1 : 2;
  endfunction

  function automatic int storage_group(int tile_x, int tile_y);
    return (tile_x + tile_y) & 3;
  endfunction

  function automatic int l1_bank(int tile_x, int tile_y, int banks);
    return storage_group(tile_x, tile_y) % banks;
  endfunction

  function automatic int l1_set(logic [33:0] tile, int tile_y, int banks);
    int b;
    b = bank_bits(banks);
    return ((tile_y & 7) << (5 - b)) | int'(tile[4:0] >> b);
  endfunction

  function automatic logic [30:0] l1_tag(logic [33:0] tile, int banks);
    return banks == 2 ? {1'b0, tile[33:5], tile[0]} : {tile[33:5], tile[1:0]};
  endfunction

  // Line 0 to 255 over all banks, the set in the low bits
  function automatic int l1_line(logic [33:0] tile, int tile_x, int tile_y, int banks);
    return (l1_bank(tile_x, tile_y, banks) << (8 - bank_bits(banks))) | l1_set(tile, tile_y, banks);
  endfunction

  // A fold of the upper column bits, kept to show that the spread check catches one
  function automatic int l2_set(logic [33:0] tile, int tile_y, bit fold = 1'b0);
    logic [3:0] low;
    low = tile[3:0];
    if (fold) low = low ^ tile[7:4];
    return ((tile_y & 15) << 4) | int'(low);
  endfunction

  function automatic logic [29:0] l2_tag(logic [33:0] tile);
    return tile[33:4];
  endfunction

  // EVENT COUNTERS
  // Events up to cycle last, from a list in cycle order
  function automatic int events_up_to(longint event_cycles[$], longint last);
    int low;
    int high;
    low = 0;
    high = event_cycles.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (event_cycles[middle] <= last) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  // Value that a read performed in read_cycle returns from a counter loaded with loaded in
  // load_cycle, by a write performed in that cycle or by the core reset. The write drops the
  // event of load_cycle - 1, since that event is added in the write's own cycle.
  function automatic logic [31:0] counter_read(logic [31:0] loaded, longint load_cycle,
                                               longint event_cycles[$], longint read_cycle);
    int added;
    added = events_up_to(event_cycles, read_cycle - CounterDelay) - events_up_to(event_cycles, load_cycle - 1);
    if (added < 0) added = 0;
    return 32'(longint'(loaded) + longint'(added));
  endfunction

  // SELF-TEST
  function automatic int check_value(string name, longint actual, longint expected);
    if (actual != expected) begin
      $display("MODEL FAIL %s: %0d, expected %0d", name, actual, expected);
      return 1;
    end
    return 0;
  endfunction

  function automatic reference_t test_reference(int width, int height, int luma_stride);
    reference_t reference;
    reference = '0;
    reference.width = 13'(width);
    reference.height = 13'(height);
    reference.luma_stride = 12'(luma_stride);
    reference.chroma_stride = 12'(luma_stride / 2);
    reference.base[0] = 34'h0_0010_0000;
    reference.base[1] = 34'h0_0020_0000;
    reference.base[2] = 34'h0_0030_0000;
    return reference;
  endfunction

  function automatic top_job_t test_job(int plane, int x, int y, int w8m1, int h8m1,
                                        longint mat0, longint mat1, longint mat2,
                                        longint mat3, longint mat4, longint mat5);
    top_job_t job;
    job = '0;
    job.tag = 8'h5A;
    job.ref_index = 3'd2;
    job.plane = 2'(plane);
    job.local_model = 1'b1;
    job.x = 13'(x);
    job.y = 13'(y);
    job.w8m1 = 3'(w8m1);
    job.h8m1 = 3'(h8m1);
    job.parameters[95:64] = 32'(mat0);
    job.parameters[127:96] = 32'(mat1);
    job.parameters[159:128] = 32'(mat2);
    job.parameters[191:160] = 32'(mat3);
    job.parameters[223:192] = 32'(mat4);
    job.parameters[255:224] = 32'(mat5);
    return job;
  endfunction

  // A window of the self-test and its top left sample before clamping
  typedef struct {
    string     name;
    lane_job_t job;
    int        row;
    int        column;
    int        x0;
    int        y0;
  } window_case_t;

  // Compares the window against samples fetched straight from the clamped coordinates.
  function automatic int check_window_samples(window_case_t check);
    window_t window;
    int errors;
    int sample_x;
    int sample_y;
    logic [33:0] tile;
    errors = 0;
    window = expected_window(check.job, check.row, check.column, 3);
    for (int sample = 0; sample < 225; sample++) begin
      sample_x = int'(clip3(0, longint'(check.job.lastx), check.x0 + sample % 15));
      sample_y = int'(clip3(0, longint'(check.job.lasty), check.y0 + sample / 15));
      tile = check.job.base + 34'((sample_y >> 2) * int'(check.job.stride) + (sample_x >> 3));
      if (window[1 + sample / 15][10 * (sample % 15) +: 10] != sample_value(3, tile, sample_x & 7, sample_y & 3)) begin
        errors++;
      end
    end
    if (window[15][159:150] != 0) errors++;
    if (errors != 0) $display("MODEL FAIL %s: %0d samples differ", check.name, errors);
    return errors == 0 ? 0 : 1;
  endfunction

  // INDEX SPREAD
  // A window's tiles at (m, k) lie at tile0 + m * stride + k, so the outcome of a position
  // depends only on tile0's low bits, ty0's low bits and the storage group of tile0. Each
  // check visits every position of the plane and works out each distinct case once.

  // Windows of 3x5 tiles that share an L1 line or put more than 4 tiles in one group
  function automatic int window_spread(logic [33:0] base, int stride, int width, int height, int banks);
    int outcome [int];
    int lines [15];
    int groups [4];
    int key, failures, count;
    logic [33:0] tile0, tile;
    failures = 0;
    for (int ty0 = 0; ty0 + 5 <= height; ty0++) begin
      for (int tx0 = 0; tx0 + 3 <= width; tx0++) begin
        tile0 = base + 34'(longint'(ty0) * stride + tx0);
        key = (int'(tile0[4:0]) << 5) | ((ty0 & 7) << 2) | storage_group(tx0, ty0);
        if (!outcome.exists(key)) begin
          outcome[key] = 0;
          count = 0;
          foreach (groups[g]) groups[g] = 0;
          for (int m = 0; m < 5; m++) begin
            for (int k = 0; k < 3; k++) begin
              tile = tile0 + 34'(m * stride + k);
              lines[count] = l1_line(tile, tx0 + k, ty0 + m, banks);
              for (int other = 0; other < count; other++) begin
                if (lines[other] == lines[count]) outcome[key] = 1;
              end
              groups[storage_group(tx0 + k, ty0 + m)]++;
              count++;
            end
          end
          foreach (groups[g]) if (groups[g] > 4) outcome[key] = 1;
        end
        failures += outcome[key];
      end
    end
    return failures;
  endfunction

  // The most tiles that one L2 set takes from an area of the plane, over every position
  function automatic int area_spread(logic [33:0] base, int stride, int width, int height,
                                     int area_width, int area_height, bit fold);
    int worst [int];
    int per_set [int];
    int key, most;
    logic [33:0] tile0;
    most = 0;
    for (int ty0 = 0; ty0 + area_height <= height; ty0++) begin
      for (int tx0 = 0; tx0 + area_width <= width; tx0++) begin
        tile0 = base + 34'(longint'(ty0) * stride + tx0);
        // The fold reads address bits 7:4 as well
        key = fold ? (int'(tile0[7:0]) << 4) | (ty0 & 15) : (int'(tile0[3:0]) << 4) | (ty0 & 15);
        if (!worst.exists(key)) begin
          per_set.delete();
          worst[key] = 0;
          for (int m = 0; m < area_height; m++) begin
            for (int k = 0; k < area_width; k++) begin
              key = l2_set(tile0 + 34'(m * stride + k), ty0 + m, fold);
              per_set[key] = per_set.exists(key) ? per_set[key] + 1 : 1;
            end
          end
          key = fold ? (int'(tile0[7:0]) << 4) | (ty0 & 15) : (int'(tile0[3:0]) << 4) | (ty0 & 15);
          foreach (per_set[set]) if (per_set[set] > worst[key]) worst[key] = per_set[set];
        end
        if (worst[key] > most) most = worst[key];
      end
    end
    return most;
  endfunction

  // A plane of the index test
  typedef struct {
    string       name;
    logic [33:0] base;
    int          stride;
    int          width;
    int          height;
  } index_plane_t;

  // Luma and 4:2:0 chroma planes of four frame widths, each at a stride of its width in tiles
  // and at the next power of two above it. With fold set, the L2 index folds address bits
  // 7:4 onto 3:0, and the check must find 16x16 areas that do not spread.
  // Planes, areas and bank counts stand in queues so that each check is compiled once, because
  // the sign-off command's simulator inlines every call and unrolls short loops of fixed length.
  function automatic int index_test(bit fold);
    int frame_width [$] = '{1280, 1920, 2048, 3840};
    int frame_height [$] = '{720, 1080, 1152, 2160};
    string area_name [$] = '{"16x16 area", "10x19 footprint"};
    int area_width [$] = '{16, 10};
    int area_height [$] = '{16, 19};
    int area_limit [$] = '{1, 2};
    int bank_counts [$] = '{4, 2};
    index_plane_t planes [$];
    index_plane_t plane;
    int most [$];
    int errors, padded, failures;
    errors = 0;

    // Planes
    foreach (frame_width[frame]) begin
      for (int chroma = 0; chroma < 2; chroma++) begin
        plane.width = (((frame_width[frame] >> chroma) + 7) >> 3);
        plane.height = (((frame_height[frame] >> chroma) + 3) >> 2);
        padded = 1;
        while (padded <= plane.width) padded = padded * 2;
        for (int pad = 0; pad < 2; pad++) begin
          plane.stride = pad ? padded : plane.width;
          // The chroma plane starts off any alignment, as a packed frame's U plane can
          plane.base = chroma == 0 ? 34'h0_0010_0000
                                   : 34'h0_0010_0000 + 34'(plane.stride * 4 * plane.height + 77);
          plane.name = $sformatf("%0dx%0d %s stride %0d", frame_width[frame], frame_height[frame],
                                 chroma == 0 ? "luma" : "chroma", plane.stride);
          planes.push_back(plane);
        end
      end
    end

    // Checks
    foreach (planes[index]) begin
      plane = planes[index];
      most.delete();
      foreach (area_width[area]) begin
        most.push_back(area_spread(plane.base, plane.stride, plane.width, plane.height,
                                   area_width[area], area_height[area], fold));
      end
      if (!fold) begin
        $display("MODEL %s: a 16x16 area puts at most %0d tile in an L2 set, a 10x19 footprint %0d",
                 plane.name, most[0], most[1]);
        foreach (bank_counts[choice]) begin
          failures = window_spread(plane.base, plane.stride, plane.width, plane.height, bank_counts[choice]);
          if (failures != 0) begin
            errors++;
            $display("MODEL FAIL %s: %0d windows share an L1 line or crowd a group at %0d banks", plane.name,
                     failures, bank_counts[choice]);
          end
        end
      end
      foreach (most[area]) begin
        if (most[area] > area_limit[area]) begin
          errors++;
          $display("MODEL %s %s: a %s puts %0d tiles in one L2 set", fold ? "folded index," : "FAIL",
                   plane.name, area_name[area], most[area]);
        end
      end
    end
    return errors;
  endfunction

  function automatic int self_test();
    int errors;
    divisor_t divisor;
    shear_t shear;
    logic [5:0][31:0] mat;
    reference_t reference;
    top_job_t job;
    lane_job_t lane_job;
    projection_t projection;
    tile_rectangle_t rectangle;
    tile_list_t list;
    window_t window;
    longint counter_events[$];
    window_case_t window_cases [$];
    errors = 0;

    // Published Div_Lut entries
    errors += check_value("Div_Lut[0]", div_lut(0), 16384);
    errors += check_value("Div_Lut[1]", div_lut(1), 16320);
    errors += check_value("Div_Lut[2]", div_lut(2), 16257);
    errors += check_value("Div_Lut[3]", div_lut(3), 16194);
    errors += check_value("Div_Lut[4]", div_lut(4), 16132);
    errors += check_value("Div_Lut[15]", div_lut(15), 15477);
    errors += check_value("Div_Lut[31]", div_lut(31), 14614);
    errors += check_value("Div_Lut[63]", div_lut(63), 13148);
    errors += check_value("Div_Lut[64]", div_lut(64), 13107);
    errors += check_value("Div_Lut[79]", div_lut(79), 12520);
    errors += check_value("Div_Lut[256]", div_lut(256), 8192);

    // resolve_divisor
    divisor = resolve_divisor(65536);
    errors += check_value("divShift(65536)", divisor.shift, 30);
    errors += check_value("divFactor(65536)", divisor.factor, 16384);
    divisor = resolve_divisor(66536);
    errors += check_value("divFactor(66536)", divisor.factor, 16132);
    divisor = resolve_divisor(3);
    errors += check_value("divShift(3)", divisor.shift, 15);
    errors += check_value("divFactor(3)", divisor.factor, div_lut(128));
    divisor = resolve_divisor(131071);
    errors += check_value("divFactor(131071)", divisor.factor, 8192);
    divisor = resolve_divisor(-65537);
    errors += check_value("divFactor(-65537)", divisor.factor, -16384);

    // Shear terms worked by hand
    mat = '0;
    mat[2] = 32'd65536;
    mat[5] = 32'd65536;
    shear = setup_shear(mat);
    errors += check_value("identity alpha", shear.alpha, 0);
    errors += check_value("identity delta", shear.delta, 0);
    errors += check_value("identity valid", shear.valid, 1);
    mat[2] = 32'(65536 + 1000);
    mat[3] = 32'd500;
    mat[4] = -32'sd300;
    mat[5] = 32'(65536 - 200);
    shear = setup_shear(mat);
    errors += check_value("alpha", shear.alpha, 1024);
    errors += check_value("beta", shear.beta, 512);
    errors += check_value("gamma", shear.gamma, -320);
    errors += check_value("delta", shear.delta, -192);
    errors += check_value("valid", shear.valid, 1);
    mat[2] = 32'(65536 + 20000);
    shear = setup_shear(mat);
    errors += check_value("wide alpha", shear.alpha, 20032);
    errors += check_value("wide alpha valid", shear.valid, 0);

    // Invalid-job rules
    reference = test_reference(1920, 1080, 240);
    job = test_job(0, 64, 32, 1, 1, 0, 0, 65536, 0, 0, 65536);
    errors += check_value("valid job", job_invalid(job, reference), 0);
    job.ref_index = 3'd7;
    errors += check_value("reference 7", job_invalid(job, reference), 1);
    job.ref_index = 3'd2;
    job.plane = 2'd3;
    errors += check_value("plane 3", job_invalid(job, reference), 1);
    job.plane = 2'd0;
    errors += check_value("unprogrammed", job_invalid(job, test_reference(0, 1080, 240)), 1);
    job.parameters[159:128] = 32'd0;
    errors += check_value("WM2 zero", job_invalid(job, reference), 1);
    job.parameters[159:128] = 32'd131072;
    errors += check_value("WM2 range", job_invalid(job, reference), 1);
    job.parameters[159:128] = 32'(65536 + 20000);
    errors += check_value("shear failure", job_invalid(job, reference), 1);
    job.local_model = 1'b0;
    reference.wm[2] = 32'd65536;
    reference.wm[5] = 32'd65536;
    errors += check_value("global model", job_invalid(job, reference), 0);

    // Projections worked by hand: translation by (5.5, -3) from block (64, 32)
    reference = test_reference(1920, 1080, 240);
    job = test_job(0, 64, 32, 1, 1, (5 <<< 16) + 32768, -(3 <<< 16), 65536, 0, 0, 65536);
    lane_job = to_lane_job(job, reference);
    projection = project(lane_job, 0, 0);
    errors += check_value("ix4", projection.ix4, 73);
    errors += check_value("sx4", projection.sx4, 32768);
    errors += check_value("iy4", projection.iy4, 33);
    errors += check_value("sy4", projection.sy4, 0);
    projection = project(lane_job, 1, 1);
    errors += check_value("ix4 (1,1)", projection.ix4, 81);
    errors += check_value("iy4 (1,1)", projection.iy4, 41);
    errors += check_value("lastx", lane_job.lastx, 1919);
    errors += check_value("base", lane_job.base, 34'h0_0010_0000);
    window = expected_window(lane_job, 1, 1, 3);
    errors += check_value("header tag", window[0][7:0], 8'h5A);
    errors += check_value("header col", window[0][10:8], 1);
    errors += check_value("header row", window[0][13:11], 1);
    errors += check_value("header last", window[0][16], 1);
    errors += check_value("header ref", window[0][21:19], 2);
    window_cases.push_back('{"interior window", lane_job, 1, 1, 74, 34});
    rectangle = tile_rectangle(lane_job, 0, 0);
    errors += check_value("tx0", rectangle.tx0, 8);
    errors += check_value("tx1", rectangle.tx1, 10);
    errors += check_value("ty0", rectangle.ty0, 6);
    errors += check_value("ty1", rectangle.ty1, 10);
    list = window_tiles(lane_job, 0, 0);
    errors += check_value("tile count", list.count, 15);
    errors += check_value("first tile", list.tile[0], 34'h0_0010_0000 + 6 * 240 + 8);

    // Chroma 4:2:0: the centre is doubled, projected and halved
    reference.subx = 1'b1;
    reference.suby = 1'b1;
    job = test_job(1, 32, 16, 0, 0, 2 <<< 16, 1 <<< 16, 65536 + 4096, 0, 0, 65536);
    lane_job = to_lane_job(job, reference);
    projection = project(lane_job, 0, 0);
    // srcX = 72, dstX = 72 * 69632 + 131072 = 5144576, x4 = 2572288 = 39.25 * 65536
    errors += check_value("chroma ix4", projection.ix4, 39);
    errors += check_value("chroma sx4", projection.sx4, 16384);
    errors += check_value("chroma iy4", projection.iy4, 20);
    errors += check_value("chroma lastx", lane_job.lastx, 959);
    errors += check_value("chroma lasty", lane_job.lasty, 539);
    errors += check_value("chroma base", lane_job.base, 34'h0_0020_0000);
    errors += check_value("chroma stride", lane_job.stride, 120);
    job.plane = 2'd2;
    lane_job = to_lane_job(job, reference);
    errors += check_value("V base", lane_job.base, 34'h0_0030_0000);
    reference.subx = 1'b0;
    reference.suby = 1'b0;
    lane_job = to_lane_job(job, reference);
    errors += check_value("4:4:4 lastx", lane_job.lastx, 1919);
    projection = project(lane_job, 0, 0);
    // srcX = 36, dstX = 36 * 69632 + 131072 = 40.25 * 65536
    errors += check_value("4:4:4 ix4", projection.ix4, 40);

    // Frame edges and windows far outside
    reference = test_reference(1917, 1078, 240);
    job = test_job(0, 0, 0, 0, 0, -(1000 <<< 16), -(1000 <<< 16), 65536, 0, 0, 65536);
    lane_job = to_lane_job(job, reference);
    list = window_tiles(lane_job, 0, 0);
    errors += check_value("far top left tiles", list.count, 1);
    window_cases.push_back('{"far top left", lane_job, 0, 0, -1000 + 4 - 7, -1000 + 4 - 7});
    job = test_job(0, 0, 0, 0, 0, 5000 <<< 16, 5000 <<< 16, 65536, 0, 0, 65536);
    lane_job = to_lane_job(job, reference);
    list = window_tiles(lane_job, 0, 0);
    errors += check_value("far bottom right tiles", list.count, 1);
    errors += check_value("far bottom right tile", list.tile[0],
                          34'h0_0010_0000 + (1077 >> 2) * 240 + (1916 >> 3));
    window_cases.push_back('{"far bottom right", lane_job, 0, 0, 5004 - 7, 5004 - 7});
    job = test_job(0, 0, 0, 0, 0, -(4 <<< 16), 0, 65536, 0, 0, 65536);
    lane_job = to_lane_job(job, reference);
    window_cases.push_back('{"left edge", lane_job, 0, 0, -7, -3});
    job = test_job(0, 1912, 0, 0, 0, 0, -(4 <<< 16), 65536, 0, 0, 65536);
    lane_job = to_lane_job(job, reference);
    rectangle = tile_rectangle(lane_job, 0, 0);
    errors += check_value("right edge tx1", rectangle.tx1, 239);
    errors += check_value("top edge ty0", rectangle.ty0, 0);
    window_cases.push_back('{"right and top edges", lane_job, 0, 0, 1909, -7});
    job = test_job(0, 0, 1072, 0, 0, 0, 2 <<< 16, 65536, 0, 0, 65536);
    lane_job = to_lane_job(job, reference);
    rectangle = tile_rectangle(lane_job, 0, 0);
    errors += check_value("bottom edge ty1", rectangle.ty1, 269);
    window_cases.push_back('{"bottom edge", lane_job, 0, 0, -3, 1071});

    // Invalid job answer
    job.ref_index = 3'd7;
    lane_job = to_lane_job(job, reference);
    window = expected_window(lane_job, 0, 0, 3);
    errors += check_value("invalid header", longint'(window[0][63:0]), 64'h1_4000 | (64'd7 << 19) | 64'h5A);
    errors += check_value("invalid header upper", longint'(window[0][159:64] != 0), 0);
    errors += check_value("invalid windows", window_count(lane_job), 1);

    // Event counters: wrap, the delay, and a write meeting an event
    counter_events = '{10, 11, 12, 20};
    errors += check_value("counter wrap", counter_read(32'hFFFF_FFFF, 0, counter_events, 13), 1);
    errors += check_value("counter delay", counter_read(32'd0, 0, counter_events, 12), 1);
    errors += check_value("write after an event", counter_read(32'd5, 12, counter_events, 30), 7);
    errors += check_value("write with an event", counter_read(32'd5, 11, counter_events, 30), 8);
    errors += check_value("write and read", counter_read(32'd5, 12, counter_events, 21), 6);

    // Window samples
    // Collected above and checked in one loop, so that the simulator compiles the check once.
    foreach (window_cases[index]) errors += check_window_samples(window_cases[index]);

    return errors;
  endfunction

endpackage
