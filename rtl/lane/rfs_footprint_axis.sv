// Clamped tile span and buffer geometry of one window axis, over two register stages.
module rfs_footprint_axis #(
  parameter int TILE_LOG2  = 3,    // 8-sample tile columns or 4-sample tile rows
  parameter int COUNT_BITS = 2,
  parameter int HIGH_LIMIT = 23    // last buffer column or row
) (
  input  logic                          clk,           // runs while the pipeline advances
  input  logic signed [19:0]            position,      // first window sample, unclamped
  input  logic        [12:0]            last_sample,
  output logic        [12-TILE_LOG2:0]  early_start,   // first tile, one stage ahead
  output logic        [12-TILE_LOG2:0]  tile_start,
  output logic        [COUNT_BITS-1:0]  tile_count_m1,
  output logic signed [5:0]             offset,
  output logic        [4:0]             high
);

  localparam logic signed [19:0] WindowSpan = 20'sd14;
  localparam logic signed [19:0] OffsetLow  = -20'sd15;
  localparam logic signed [19:0] OffsetHigh = 20'(HIGH_LIMIT);

  // Tile of the sample Clip3(0, last, value)
  function automatic logic [12-TILE_LOG2:0] clamp_tile(logic signed [19:0] value, logic [12:0] last);
    logic [12-TILE_LOG2:0] tile;
    if (value < 0) begin
      tile = '0;
    end else if (value > $signed({7'b0, last})) begin
      tile = last[12:TILE_LOG2];
    end else begin
      tile = value[12:TILE_LOG2];
    end
    return tile;
  endfunction

  // FIRST STAGE
  logic signed [19:0]           position_q;
  logic        [12-TILE_LOG2:0] first_tile_q;
  logic        [12-TILE_LOG2:0] final_tile_q;
  logic        [12:0]           last_q;

  always_ff @(posedge clk) begin
    position_q   <= position;
    first_tile_q <= clamp_tile(position, last_sample);
    final_tile_q <= clamp_tile(position + WindowSpan, last_sample);
    last_q       <= last_sample;
  end

  assign early_start = first_tile_q;

  // SECOND STAGE
  logic        [12:0] start_sample;
  logic signed [19:0] offset_full;
  logic        [12:0] high_full;
  logic signed [5:0]  offset_next;
  logic        [4:0]  high_next;

  assign start_sample = {first_tile_q, {TILE_LOG2{1'b0}}};
  assign offset_full  = position_q - $signed({7'b0, start_sample});
  assign high_full    = last_q - start_sample;

  // Far outside the plane the offset saturates and every sample reads the edge.
  always_comb begin
    if (offset_full < OffsetLow) begin
      offset_next = OffsetLow[5:0];
    end else if (offset_full > OffsetHigh) begin
      offset_next = OffsetHigh[5:0];
    end else begin
      offset_next = offset_full[5:0];
    end
    if (high_full > 13'(HIGH_LIMIT)) begin
      high_next = 5'(HIGH_LIMIT);
    end else begin
      high_next = high_full[4:0];
    end
  end

  always_ff @(posedge clk) begin
    tile_start    <= first_tile_q;
    tile_count_m1 <= COUNT_BITS'(final_tile_q - first_tile_q);
    offset        <= offset_next;
    high          <= high_next;
  end

endmodule
