`timescale 1ns / 1ps
module sapajou_rfs_xreset_tb;

  // CLOCKS AND RESETS
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  rfs_clock_reset #(.PclkPhaseNs(1.37)) clocks (
    .clk     (clk),
    .pclk    (pclk),
    .rst_n   (rst_n),
    .presetn (presetn)
  );

  // PORTS
  // Every input is driven to a known idle value; every register inside starts unknown.
  logic         job_ready;
  logic [3:0]   win_valid;
  logic [159:0] win_data [4];
  logic         m_axi_arvalid;
  logic [39:0]  m_axi_araddr;
  logic [5:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [20:0]  scan_out;

  sapajou_rfs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .job_valid     (1'b0),
    .job_ready     (job_ready),
    .job_data      (256'd0),
    .win0_valid    (win_valid[0]),
    .win0_ready    (1'b1),
    .win0_data     (win_data[0]),
    .win1_valid    (win_valid[1]),
    .win1_ready    (1'b1),
    .win1_data     (win_data[1]),
    .win2_valid    (win_valid[2]),
    .win2_ready    (1'b1),
    .win2_data     (win_data[2]),
    .win3_valid    (win_valid[3]),
    .win3_ready    (1'b1),
    .win3_data     (win_data[3]),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (512'd0),
    .m_axi_rid     (6'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // CONTROL OUTPUTS
  int errors = 0;

  task automatic check_known(string when);
    logic [9:0] controls;
    controls = {job_ready, win_valid, m_axi_arvalid, m_axi_rready, apb_pready, apb_pslverr, 1'b0};
    if ($isunknown(controls)) begin
      errors++;
      $display("BENCH FAIL %s: job_ready %b win_valid %b arvalid %b rready %b pready %b pslverr %b",
               when, job_ready, win_valid, m_axi_arvalid, m_axi_rready, apb_pready, apb_pslverr);
    end
  endtask

  // Core valids are closed at once by the synchronizer; the APB outputs are judged after
  // the APB reset's minimum length.
  task automatic check_core_closed(string when);
    if ($isunknown({job_ready, win_valid, m_axi_arvalid, m_axi_rready})
        || job_ready || |win_valid || m_axi_arvalid || m_axi_rready) begin
      errors++;
      $display("BENCH FAIL %s: job_ready %b win_valid %b arvalid %b rready %b", when, job_ready,
               win_valid, m_axi_arvalid, m_axi_rready);
    end
  endtask

  initial begin
    // Both resets together for their minimum lengths: 8 clk and 4 pclk cycles
    #0.2;
    clocks.both_low();
    #0.01;
    check_core_closed("just after rst_n fell");
    repeat (4) @(posedge pclk);
    #0.3;
    check_core_closed("at the end of both resets");
    check_known("at the end of both resets");
    clocks.core_reset(1'b1);
    #0.7;
    clocks.apb_reset(1'b1);

    repeat (40) begin
      @(posedge clk);
      #0.2;
      check_known("after reset");
    end
    repeat (10) begin
      @(posedge pclk);
      #0.2;
      check_known("after reset, pclk");
    end
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d unknown control outputs", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
