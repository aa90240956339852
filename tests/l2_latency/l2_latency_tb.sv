// L2 hit latency from a lane's miss output register to its fill input register, without contention.
`timescale 1ns/1ps
module l2_latency_tb;

  localparam real CLK_PERIOD  = 0.952;
  localparam int  AXI_LATENCY = 20;
  localparam int  LIMIT       = 9;
  localparam int  WINDOWS     = 4;        // a 16x16 block
  localparam int  TIMEOUT     = 20000;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  rfs_clock_reset #(.PclkPhaseNs(0.0)) clocks (
    .clk     (clk),
    .pclk    (pclk),
    .rst_n   (rst_n),
    .presetn (presetn)
  );

  // DUT
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [255:0] job_data = '0;
  logic [3:0]   win_valid;
  logic [3:0][159:0] win_data;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [39:0]  m_axi_araddr;
  logic [5:0]   m_axi_arid;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [511:0] m_axi_rdata = '0;
  logic [5:0]   m_axi_rid = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [20:0]  scan_out;

  sapajou_rfs dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_data      (job_data),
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
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (2'b00),
    .m_axi_rlast   (1'b1),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // LANE PORTS
  // The bench looks at each lane partition's miss and fill ports inside the top.
  logic [3:0]       miss_fire;
  logic [3:0][33:0] miss_addr;
  logic [3:0][3:0]  miss_row;
  logic [3:0][1:0]  miss_column;
  logic [3:0]       fill_valid;
  logic [3:0][33:0] fill_tile;
  logic [3:0][3:0]  fill_row;
  logic [3:0][1:0]  fill_column;

  assign miss_fire[0] = dut.u_lane0.miss_valid && dut.u_lane0.miss_ready;
  assign miss_fire[1] = dut.u_lane1.miss_valid && dut.u_lane1.miss_ready;
  assign miss_fire[2] = dut.u_lane2.miss_valid && dut.u_lane2.miss_ready;
  assign miss_fire[3] = dut.u_lane3.miss_valid && dut.u_lane3.miss_ready;
  assign miss_addr[0] = dut.u_lane0.miss_addr;
  assign miss_addr[1] = dut.u_lane1.miss_addr;
  assign miss_addr[2] = dut.u_lane2.miss_addr;
  assign miss_addr[3] = dut.u_lane3.miss_addr;
  assign miss_row[0] = dut.u_lane0.miss_row;
  assign miss_row[1] = dut.u_lane1.miss_row;
  assign miss_row[2] = dut.u_lane2.miss_row;
  assign miss_row[3] = dut.u_lane3.miss_row;
  assign miss_column[0] = dut.u_lane0.miss_column;
  assign miss_column[1] = dut.u_lane1.miss_column;
  assign miss_column[2] = dut.u_lane2.miss_column;
  assign miss_column[3] = dut.u_lane3.miss_column;
  assign fill_valid[0] = dut.u_lane0.fill_valid;
  assign fill_valid[1] = dut.u_lane1.fill_valid;
  assign fill_valid[2] = dut.u_lane2.fill_valid;
  assign fill_valid[3] = dut.u_lane3.fill_valid;
  assign fill_tile[0] = dut.u_lane0.fill_addr;
  assign fill_tile[1] = dut.u_lane1.fill_addr;
  assign fill_tile[2] = dut.u_lane2.fill_addr;
  assign fill_tile[3] = dut.u_lane3.fill_addr;
  assign fill_row[0] = dut.u_lane0.fill_row;
  assign fill_row[1] = dut.u_lane1.fill_row;
  assign fill_row[2] = dut.u_lane2.fill_row;
  assign fill_row[3] = dut.u_lane3.fill_row;
  assign fill_column[0] = dut.u_lane0.fill_column;
  assign fill_column[1] = dut.u_lane1.fill_column;
  assign fill_column[2] = dut.u_lane2.fill_column;
  assign fill_column[3] = dut.u_lane3.fill_column;

  // AXI MEMORY
  // Every read is answered AXI_LATENCY cycles after its address, one beat a cycle.
  typedef struct {
    int          due;
    logic [5:0]  id;
    logic [33:0] tile;
  } read_t;

  read_t reads[$];
  int    cycle = 0;
  int    ar_count = 0;

  function automatic logic [511:0] tile_line(logic [33:0] tile);
    logic [511:0] line = '0;
    for (int k = 0; k < 32; k++) begin
      line[16 * k +: 10] = 10'((tile * 37 + k * 5) % 1023 + 1);
    end
    return line;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (m_axi_arvalid && m_axi_arready) begin
      reads.push_back('{due: cycle + AXI_LATENCY, id: m_axi_arid, tile: m_axi_araddr[39:6]});
      ar_count <= ar_count + 1;
    end
    if (m_axi_rvalid && m_axi_rready) begin
      m_axi_rvalid <= 1'b0;
    end
    if ((!m_axi_rvalid || m_axi_rready) && reads.size() > 0 && reads[0].due <= cycle) begin
      m_axi_rvalid <= 1'b1;
      m_axi_rid    <= reads[0].id;
      m_axi_rdata  <= tile_line(reads[0].tile);
      void'(reads.pop_front());
    end
  end

  // LATENCY
  // A request counts from the edge that takes it to the edge after the one that loads its
  // fill into the lane's input register, which is the station count R0 to R7. The fill must
  // carry the request's row and column.
  typedef struct {
    int          lane;
    logic [33:0] tile;
    logic [3:0]  row;
    logic [1:0]  column;
    int          start;
  } request_t;

  request_t open_requests[$];
  int       measuring = 0;
  int       measured = 0;
  int       worst = 0;
  int       errors = 0;
  int       beats[4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (win_valid[lane]) begin
        beats[lane] <= beats[lane] + 1;
      end
      if (measuring && fill_valid[lane]) begin
        for (int n = 0; n < open_requests.size(); n++) begin
          if (open_requests[n].lane == lane && open_requests[n].tile == fill_tile[lane]) begin
            if (fill_row[lane] !== open_requests[n].row || fill_column[lane] !== open_requests[n].column) begin
              errors++;
              $display("lane %0d fill of tile %h with row %0d column %0d, requested with row %0d column %0d",
                       lane, fill_tile[lane], fill_row[lane], fill_column[lane], open_requests[n].row,
                       open_requests[n].column);
            end
            if (cycle + 1 - open_requests[n].start > worst) begin
              worst = cycle + 1 - open_requests[n].start;
            end
            measured++;
            open_requests.delete(n);
            break;
          end
        end
      end
      if (measuring && miss_fire[lane]) begin
        if (miss_row[lane] !== tile_row(miss_addr[lane]) || miss_column[lane] !== tile_column(miss_addr[lane])) begin
          errors++;
          $display("lane %0d request for tile %h with row %0d column %0d, expected row %0d column %0d", lane,
                   miss_addr[lane], miss_row[lane], miss_column[lane], tile_row(miss_addr[lane]),
                   tile_column(miss_addr[lane]));
        end
        open_requests.push_back('{lane: lane, tile: miss_addr[lane], row: miss_row[lane],
                                  column: miss_column[lane], start: cycle});
      end
    end
  end

  // APB
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    apb_psel   <= 1'b1;
    apb_pwrite <= 1'b1;
    apb_paddr  <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do @(posedge pclk); while (!apb_pready);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // JOBS
  // Reference 0 is a 256x128 luma plane of 32 tiles a row from tile 0x4000. The job is a
  // 16x16 block with the identity model, so every window lies inside the plane.
  localparam logic [33:0] BASE_TILE = 34'h4000;
  localparam int          STRIDE    = 32;

  function automatic logic [3:0] tile_row(logic [33:0] tile);
    return 4'((tile - BASE_TILE) / STRIDE);
  endfunction

  function automatic logic [1:0] tile_column(logic [33:0] tile);
    return 2'((tile - BASE_TILE) % STRIDE);
  endfunction

  function automatic logic [255:0] job(input logic [7:0] tag);
    logic [255:0] data = '0;
    data[7:0]     = tag;
    data[13]      = 1'b1;            // local parameters
    data[26:14]   = 13'd64;          // x
    data[39:27]   = 13'd32;          // y
    data[42:40]   = 3'd1;            // 16 wide
    data[45:43]   = 3'd1;            // 16 high
    data[159:128] = 32'h0001_0000;   // wm2
    data[255:224] = 32'h0001_0000;   // wm5
    return data;
  endfunction

  task automatic send_job(input logic [7:0] tag);
    @(posedge clk);
    job_valid <= 1'b1;
    job_data  <= job(tag);
    do @(posedge clk); while (!job_ready);
    job_valid <= 1'b0;
  endtask

  task automatic wait_windows(input int lane, input int count);
    int start = cycle;
    while (beats[lane] < count * 16) begin
      @(posedge clk);
      if (cycle - start > TIMEOUT) begin
        $error("lane %0d gave %0d of %0d window beats", lane, beats[lane], count * 16);
        $finish;
      end
    end
  endtask

  int ar_before;

  initial begin
    clocks.both_low();
    clocks.release_both(20, 4, 0.1, 0.1);
    repeat (10) @(posedge clk);

    apb_write(12'h118, {3'b0, 13'd128, 3'b0, 13'd256});   // REF0_SIZE
    apb_write(12'h11C, 32'h0);                            // REF0_FORMAT
    apb_write(12'h120, 32'h0010_0000);                    // REF0_YBASE_LO
    apb_write(12'h124, 32'h0);                            // REF0_YBASE_HI
    apb_write(12'h138, 32'(STRIDE));                      // REF0_STRIDE

    // The first job fills the L2 through lane 0, then the unit goes quiet.
    send_job(8'd1);
    wait_windows(0, WINDOWS);
    repeat (200) @(posedge clk);

    // The second job reads the same tiles through lane 1, whose L1 is empty.
    ar_before = ar_count;
    measuring = 1;
    send_job(8'd2);
    wait_windows(1, WINDOWS);
    repeat (50) @(posedge clk);

    $display("FIGURE l2_hit_cycles %0d", worst);
    $display("requests %0d measured %0d open %0d, reads during the second job %0d",
             measured + open_requests.size(), measured, open_requests.size(), ar_count - ar_before);
    if (measured == 0 || open_requests.size() != 0 || ar_count != ar_before || beats[0] != WINDOWS * 16) begin
      $error("L2 LATENCY FAIL: the second job did not hit the L2 alone on lane 1");
    end else if (errors != 0) begin
      $error("L2 LATENCY FAIL: %0d requests or fills with wrong coordinates", errors);
    end else if (worst > LIMIT) begin
      $error("L2 LATENCY FAIL: %0d cycles against at most %0d", worst, LIMIT);
    end else begin
      $display("L2 LATENCY PASS: %0d cycles against at most %0d", worst, LIMIT);
    end
    $finish;
  end

  initial begin
    #(CLK_PERIOD * 200000);
    $error("L2 LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
