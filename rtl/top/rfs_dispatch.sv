// Round-robin dispatch of the queue head to the lanes through one offer register.
module rfs_dispatch
  import rfs_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,

  input  lane_job_t  head_job,
  input  logic       head_ready,
  output logic       pop,

  output lane_job_t  offer_job,
  output logic       offer_busy,
  output logic [3:0] lane_job_valid,
  input  logic [3:0] lane_job_ready
);

  logic [1:0] last;
  logic [1:0] choice;
  logic       found;

  // first lane after the last one served whose job_ready is high
  always_comb begin
    choice = last;
    found  = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!found && lane_job_ready[2'(last + 2'(step))]) begin
        choice = 2'(last + 2'(step));
        found  = 1'b1;
      end
    end
  end

  // The head leaves the queue into the offer register, which drives the job wires of all
  // four lanes, so no lane input waits on the queue's read multiplexer.
  assign pop        = (lane_job_valid == 4'b0) && head_ready && found;
  assign offer_busy = lane_job_valid != 4'b0;

  // An offer is held until its lane takes it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_job_valid <= '0;
      last           <= 2'd3;
    end else if ((lane_job_valid & lane_job_ready) != 4'b0) begin
      lane_job_valid <= '0;
    end else if (pop) begin
      lane_job_valid <= 4'b1 << choice;
      last           <= choice;
    end
  end

  // offer data
  always_ff @(posedge clk) begin
    if (pop) begin
      offer_job <= head_job;
    end
  end

endmodule
