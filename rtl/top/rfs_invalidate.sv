// Drain of the whole unit before one invalidate pulse to the lanes and the L2.
module rfs_invalidate (
  input  logic clk,
  input  logic reset_n,

  input  logic request,
  input  logic unit_idle,
  output logic close_jobs,
  output logic draining,
  output logic idle,
  output logic invalidate
);

  typedef enum logic [1:0] {
    Open,
    Drain,
    Clear
  } state_t;

  state_t state;
  state_t state_next;

  // A request while draining joins the drain in progress.
  always_comb begin
    state_next = state;
    case (state)
      Open:    if (request) state_next = Drain;
      Drain:   if (idle) state_next = Clear;
      default: state_next = Open;
    endcase
  end

  // The idle sample also covers a job accepted in its cycle, so one idle
  // cycle seen during the drain means nothing is left anywhere.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= Open;
      idle  <= 1'b0;
    end else begin
      state <= state_next;
      idle  <= unit_idle;
    end
  end

  assign close_jobs = state_next != Open;
  assign draining   = state != Open;
  assign invalidate = state == Clear;

endmodule
