// Projected position of one window axis, stepped across the subblocks of a job.
module rfs_footprint_stepper (
  input  logic               clk,           // runs only on a load or a step
  input  logic               load,
  input  logic signed [35:0] load_position,
  input  logic               step_row,
  input  logic signed [21:0] column_step,
  input  logic signed [21:0] row_step,
  output logic signed [35:0] position
);

  logic signed [35:0] row_start;    // position of column 0 in the current row
  logic signed [35:0] next_row_start;

  assign next_row_start = row_start + 36'(row_step);

  always_ff @(posedge clk) begin
    if (load) begin
      position  <= load_position;
      row_start <= load_position;
    end else if (step_row) begin
      position  <= next_row_start;
      row_start <= next_row_start;
    end else begin
      position <= position + 36'(column_step);
    end
  end

endmodule
