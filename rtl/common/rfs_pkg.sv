// Shared formats of the reference fetch unit.
package rfs_pkg;

  // LANE JOB
  // The dispatcher's payload to a lane, lane port job_data[319:0].
  typedef struct packed {
    logic        [12:0] lasty;      // [319:307]
    logic        [12:0] lastx;      // [306:294]
    logic        [11:0] stride;     // [293:282] tiles
    logic        [33:0] base;       // [281:248] tile address
    logic signed [15:0] delta;      // [247:232]
    logic signed [15:0] gamma;      // [231:216]
    logic signed [15:0] beta;       // [215:200]
    logic signed [15:0] alpha;      // [199:184]
    logic signed [17:0] mat5;       // [183:166]
    logic signed [17:0] mat4;       // [165:148]
    logic signed [17:0] mat3;       // [147:130]
    logic signed [17:0] mat2;       // [129:112]
    logic signed [31:0] mat1;       // [111:80]
    logic signed [31:0] mat0;       // [79:48]
    logic        [2:0]  h8m1;       // [47:45]
    logic        [2:0]  w8m1;       // [44:42]
    logic        [12:0] y;          // [41:29]
    logic        [12:0] x;          // [28:16]
    logic               suby;       // [15]
    logic               subx;       // [14]
    logic               invalid;    // [13]
    logic        [1:0]  plane;      // [12:11]
    logic        [2:0]  ref_index;  // [10:8]
    logic        [7:0]  tag;        // [7:0]
  } lane_job_t;

  // WINDOW DESCRIPTOR
  // One per subblock, made by the footprint and held in the lane's descriptor queue.
  typedef struct packed {
    logic        [4:0]  hy;         // last buffer row, min(lastY - 4*ty0, 19)
    logic signed [5:0]  oy;         // iy4 - 7 - 4*ty0, saturated to [-15, 19]
    logic        [4:0]  hx;         // last buffer column, min(lastX - 8*tx0, 23)
    logic signed [5:0]  ox;         // ix4 - 7 - 8*tx0, saturated to [-15, 23]
    logic        [11:0] stride;
    logic        [33:0] tile0;      // base + ty0*stride + tx0
    logic        [2:0]  nty_m1;     // tile rows - 1, 0..4
    logic        [1:0]  ntx_m1;     // tile columns - 1, 0..2
    logic        [10:0] ty0;
    logic        [9:0]  tx0;
    logic        [15:0] sy4;
    logic        [15:0] sx4;
    logic signed [15:0] delta;
    logic signed [15:0] gamma;
    logic signed [15:0] beta;
    logic signed [15:0] alpha;
    logic        [2:0]  ref_index;
    logic        [1:0]  plane;
    logic               last;       // last window of its job
    logic               invalid;    // header beat alone
    logic               first;      // first window of its job
    logic        [2:0]  row;        // subblock row i
    logic        [2:0]  col;        // subblock column j
    logic        [7:0]  tag;
  } desc_t;

  // RECTANGLE SLOTS
  // Slot 3m + k of a window buffer holds tile row m and tile column k of the rectangle.
  function automatic logic [14:0] rectangle_slots(logic [1:0] columns_m1, logic [2:0] rows_m1);
    logic [14:0] slots;
    for (int row = 0; row < 5; row++) begin
      for (int column = 0; column < 3; column++) begin
        slots[3*row + column] = (3'(row) <= rows_m1) && (2'(column) <= columns_m1);
      end
    end
    return slots;
  endfunction

  // WINDOW HEADER
  function automatic logic [159:0] window_header(desc_t desc, logic error);
    logic [159:0] header;
    header = '0;
    header[7:0]     = desc.tag;
    header[10:8]    = desc.col;
    header[13:11]   = desc.row;
    header[14]      = desc.invalid;
    header[15]      = error;
    header[16]      = desc.last;
    header[18:17]   = desc.plane;
    header[21:19]   = desc.ref_index;
    header[47:32]   = desc.alpha;
    header[63:48]   = desc.beta;
    header[79:64]   = desc.gamma;
    header[95:80]   = desc.delta;
    header[111:96]  = desc.sx4;
    header[127:112] = desc.sy4;
    return header;
  endfunction

  // LINE TO SLOT
  // Drops the six unused bits of each 16-bit sample field.
  function automatic logic [319:0] line_samples(logic [511:0] line);
    logic [319:0] samples;
    for (int sample = 0; sample < 32; sample++) begin
      samples[10*sample +: 10] = line[16*sample +: 10];
    end
    return samples;
  endfunction

endpackage
