`timescale 1ns / 1ps
module rfs_clock_reset #(
  parameter bit  SeedPhase = 1'b0,     // draw the pclk phase from +seed
  parameter real PclkPhaseNs = 1.3
) (
  output logic clk = 1'b0,
  output logic pclk = 1'b0,
  output logic rst_n = 1'b1,
  output logic presetn = 1'b1
);

  real     period_ns = 0.952;
  real     pclk_period_ns = 5.0;
  real     pclk_phase_ns = PclkPhaseNs;
  realtime reset_fall_time = 0.0;

  // CLOCKS
  // With SeedPhase the APB clock starts at a phase drawn from the seed, and its period is not
  // a multiple of the core period, so the crossing is met at every relative phase.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int seed;
    if (SeedPhase) begin
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      pclk_phase_ns = 0.5 + real'((seed * 7919) % 400) / 100.0;
    end
    #(pclk_phase_ns);
    forever #(pclk_period_ns / 2.0) pclk = ~pclk;
  end

  // RESET PINS
  // The fall time lets a bench judge a fall that lands on a clock edge after the fall.
  task automatic core_reset(bit level);
    if (!level) reset_fall_time = $realtime;
    rst_n = level;
  endtask

  task automatic apb_reset(bit level);
    presetn = level;
  endtask

  task automatic both_low();
    presetn = 1'b0;
    core_reset(1'b0);
  endtask

  // Each reset rises the given delay after the given count of its own clock's edges.
  task automatic release_both(int core_cycles, int apb_cycles, real core_delay_ns, real apb_delay_ns);
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #(core_delay_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (apb_cycles) @(posedge pclk);
        #(apb_delay_ns);
        presetn = 1'b1;
      end
    join
  endtask

endmodule
