// Top level of the reference fetch unit: four fetch lanes, the shared L2 and the job, register and reset control.
module sapajou_rfs
  import rfs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // JOB INPUT
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [255:0] job_data,

  // WINDOW OUTPUTS
  output logic         win0_valid,
  input  logic         win0_ready,
  output logic [159:0] win0_data,

  output logic         win1_valid,
  input  logic         win1_ready,
  output logic [159:0] win1_data,

  output logic         win2_valid,
  input  logic         win2_ready,
  output logic [159:0] win2_data,

  output logic         win3_valid,
  input  logic         win3_ready,
  output logic [159:0] win3_data,

  // AXI READ
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [5:0]   m_axi_arid,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [511:0] m_axi_rdata,
  input  logic [5:0]   m_axi_rid,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // RESETS
  logic       core_reset_sync_n;
  logic       top_reset_n;
  logic       l2_reset_n;
  logic [3:0] lane_reset_n;
  logic       apb_reset_sync_n;
  logic       bridge_reset_n;

  rfs_reset_ctrl u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .core_reset_sync_n (core_reset_sync_n),
    .top_reset_n       (top_reset_n),
    .l2_reset_n        (l2_reset_n),
    .lane_reset_n      (lane_reset_n),
    .apb_reset_sync_n  (apb_reset_sync_n),
    .bridge_reset_n    (bridge_reset_n)
  );

  // PORT GATING
  // The synchronizer output closes every handshake at the port as soon as rst_n
  // falls, before the synchronous resets behind it have been clocked. The logic inside
  // keeps the ungated handshakes, so that no register takes the asynchronous fall as
  // data, and what it takes in that first cycle is cleared on the next edge.
  logic       job_open;
  logic       job_accept;
  logic [3:0] lane_win_valid;
  logic       l2_arvalid;
  logic       l2_rready;

  assign job_ready     = job_open & core_reset_sync_n;
  assign job_accept    = job_valid & job_open;
  assign win0_valid    = lane_win_valid[0] & core_reset_sync_n;
  assign win1_valid    = lane_win_valid[1] & core_reset_sync_n;
  assign win2_valid    = lane_win_valid[2] & core_reset_sync_n;
  assign win3_valid    = lane_win_valid[3] & core_reset_sync_n;
  assign m_axi_arvalid = l2_arvalid & core_reset_sync_n;
  assign m_axi_rready  = l2_rready & core_reset_sync_n;

  // APB BRIDGE AND REGISTERS
  // The bridge starts an access on PSEL alone and completes it in the access
  // phase, and registers are word aligned, so PENABLE and PADDR[1:0] are not read.
  logic [2:0] unused_apb;

  assign unused_apb = {apb_penable, apb_paddr[1:0]};

  logic             reg_write_enable;
  logic [11:2]      reg_address;
  logic [31:0]      reg_write_data;
  logic [31:0]      reg_read_data;
  logic             reg_address_error;
  logic [2:0]       lookup_ref;
  logic [5:0][31:0] ref_param;
  logic [12:0]      ref_width;
  logic [12:0]      ref_height;
  logic             ref_subx;
  logic             ref_suby;
  logic [33:0]      ref_ybase;
  logic [33:0]      ref_ubase;
  logic [33:0]      ref_vbase;
  logic [11:0]      ref_luma_stride;
  logic [11:0]      ref_chroma_stride;
  logic             invalidate_request;
  logic             draining;
  logic             unit_idle;
  logic             idle;
  logic             close_jobs;
  logic             invalidate;
  logic             error_valid;
  logic [33:0]      error_tile;
  logic             job_event;
  logic             invalid_event;
  logic             lookup_event;
  logic             miss_event;

  rfs_apb_bridge u_bridge (
    .pclk              (pclk),
    .apb_reset_sync_n  (apb_reset_sync_n),
    .bridge_reset_n    (bridge_reset_n),
    .apb_psel          (apb_psel),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr[11:2]),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .top_reset_n       (top_reset_n),
    .reg_write_enable  (reg_write_enable),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .reg_address_error (reg_address_error)
  );

  rfs_regs u_regs (
    .clk                (clk),
    .reset_n            (top_reset_n),
    .write_enable       (reg_write_enable),
    .address            (reg_address),
    .write_data         (reg_write_data),
    .read_data          (reg_read_data),
    .address_error      (reg_address_error),
    .lookup_ref         (lookup_ref),
    .ref_param          (ref_param),
    .ref_width          (ref_width),
    .ref_height         (ref_height),
    .ref_subx           (ref_subx),
    .ref_suby           (ref_suby),
    .ref_ybase          (ref_ybase),
    .ref_ubase          (ref_ubase),
    .ref_vbase          (ref_vbase),
    .ref_luma_stride    (ref_luma_stride),
    .ref_chroma_stride  (ref_chroma_stride),
    .invalidate_request (invalidate_request),
    .draining           (draining),
    .unit_idle          (idle),
    .error_valid        (error_valid),
    .error_tile         (error_tile),
    .job_event          (job_event),
    .invalid_event      (invalid_event),
    .lookup_event       (lookup_event),
    .miss_event         (miss_event)
  );

  // JOB QUEUE AND WARP SETUP
  logic               shear_valid;
  logic [1:0]         shear_entry;
  logic               shear_invalid;
  logic        [16:0] shear_mat2;
  logic signed [17:0] shear_mat3;
  logic signed [17:0] shear_mat4;
  logic signed [17:0] shear_mat5;
  logic               ab_valid;
  logic [1:0]         ab_entry;
  logic [9:0]         ab_alpha;
  logic [9:0]         ab_beta;
  logic               result_valid;
  logic [1:0]         result_entry;
  logic [9:0]         result_gamma;
  logic [9:0]         result_delta;
  logic               result_invalid;
  lane_job_t          head_job;
  logic               head_ready;
  logic               pop;
  logic               queue_empty;

  rfs_job_queue u_queue (
    .clk               (clk),
    .reset_n           (top_reset_n),
    .job_accept        (job_accept),
    .job_data          (job_data),
    .close_jobs        (close_jobs),
    .job_open          (job_open),
    .lookup_ref        (lookup_ref),
    .ref_param         (ref_param),
    .ref_width         (ref_width),
    .ref_height        (ref_height),
    .ref_subx          (ref_subx),
    .ref_suby          (ref_suby),
    .ref_ybase         (ref_ybase),
    .ref_ubase         (ref_ubase),
    .ref_vbase         (ref_vbase),
    .ref_luma_stride   (ref_luma_stride),
    .ref_chroma_stride (ref_chroma_stride),
    .shear_valid       (shear_valid),
    .shear_entry       (shear_entry),
    .shear_invalid     (shear_invalid),
    .shear_mat2        (shear_mat2),
    .shear_mat3        (shear_mat3),
    .shear_mat4        (shear_mat4),
    .shear_mat5        (shear_mat5),
    .ab_valid          (ab_valid),
    .ab_entry          (ab_entry),
    .ab_alpha          (ab_alpha),
    .ab_beta           (ab_beta),
    .result_valid      (result_valid),
    .result_entry      (result_entry),
    .result_gamma      (result_gamma),
    .result_delta      (result_delta),
    .result_invalid    (result_invalid),
    .head_job          (head_job),
    .head_ready        (head_ready),
    .pop               (pop),
    .empty             (queue_empty),
    .job_event         (job_event),
    .invalid_event     (invalid_event)
  );

  rfs_warp_shear u_shear (
    .clk            (clk),
    .reset_n        (top_reset_n),
    .start_valid    (shear_valid),
    .start_entry    (shear_entry),
    .start_invalid  (shear_invalid),
    .start_mat2     (shear_mat2),
    .start_mat3     (shear_mat3),
    .start_mat4     (shear_mat4),
    .start_mat5     (shear_mat5),
    .ab_valid       (ab_valid),
    .ab_entry       (ab_entry),
    .ab_alpha       (ab_alpha),
    .ab_beta        (ab_beta),
    .result_valid   (result_valid),
    .result_entry   (result_entry),
    .result_gamma   (result_gamma),
    .result_delta   (result_delta),
    .result_invalid (result_invalid)
  );

  // DISPATCH
  logic [3:0] lane_job_valid;
  logic [3:0] lane_job_ready;
  lane_job_t  offer_job;
  logic       offer_busy;

  rfs_dispatch u_dispatch (
    .clk            (clk),
    .reset_n        (top_reset_n),
    .head_job       (head_job),
    .head_ready     (head_ready),
    .pop            (pop),
    .offer_job      (offer_job),
    .offer_busy     (offer_busy),
    .lane_job_valid (lane_job_valid),
    .lane_job_ready (lane_job_ready)
  );

  // INVALIDATE
  logic [3:0] lane_idle;
  logic       l2_idle;

  assign unit_idle = ~job_accept & queue_empty & ~offer_busy & (lane_idle == 4'hf) & l2_idle;

  rfs_invalidate u_invalidate (
    .clk        (clk),
    .reset_n    (top_reset_n),
    .request    (invalidate_request),
    .unit_idle  (unit_idle),
    .close_jobs (close_jobs),
    .draining   (draining),
    .idle       (idle),
    .invalidate (invalidate)
  );

  // LANES
  // One set of fill wires reaches every lane, each with its own fill_valid.
  logic [3:0]        miss_valid;
  logic [3:0]        miss_ready;
  logic [3:0][33:0]  miss_addr;
  logic [3:0][3:0]   miss_row;
  logic [3:0][1:0]   miss_column;
  logic [3:0]        fill_valid;
  logic [33:0]       fill_addr;
  logic [3:0]        fill_row;
  logic [1:0]        fill_column;
  logic [511:0]      fill_data;
  logic              fill_error;
  logic [3:0][3:0]   unused_lane_scan_out;

  rfs_lane u_lane0 (
    .clk         (clk),
    .rst_n       (lane_reset_n[0]),
    .job_valid   (lane_job_valid[0]),
    .job_ready   (lane_job_ready[0]),
    .job_data    (offer_job),
    .miss_valid  (miss_valid[0]),
    .miss_ready  (miss_ready[0]),
    .miss_addr   (miss_addr[0]),
    .miss_row    (miss_row[0]),
    .miss_column (miss_column[0]),
    .fill_valid  (fill_valid[0]),
    .fill_addr   (fill_addr),
    .fill_row    (fill_row),
    .fill_column (fill_column),
    .fill_data   (fill_data),
    .fill_error  (fill_error),
    .invalidate  (invalidate),
    .idle        (lane_idle[0]),
    .win_valid   (lane_win_valid[0]),
    .win_ready   (win0_ready),
    .win_data    (win0_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (unused_lane_scan_out[0])
  );
  rfs_lane u_lane1 (
    .clk         (clk),
    .rst_n       (lane_reset_n[1]),
    .job_valid   (lane_job_valid[1]),
    .job_ready   (lane_job_ready[1]),
    .job_data    (offer_job),
    .miss_valid  (miss_valid[1]),
    .miss_ready  (miss_ready[1]),
    .miss_addr   (miss_addr[1]),
    .miss_row    (miss_row[1]),
    .miss_column (miss_column[1]),
    .fill_valid  (fill_valid[1]),
    .fill_addr   (fill_addr),
    .fill_row    (fill_row),
    .fill_column (fill_column),
    .fill_data   (fill_data),
    .fill_error  (fill_error),
    .invalidate  (invalidate),
    .idle        (lane_idle[1]),
    .win_valid   (lane_win_valid[1]),
    .win_ready   (win1_ready),
    .win_data    (win1_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (unused_lane_scan_out[1])
  );
  rfs_lane u_lane2 (
    .clk         (clk),
    .rst_n       (lane_reset_n[2]),
    .job_valid   (lane_job_valid[2]),
    .job_ready   (lane_job_ready[2]),
    .job_data    (offer_job),
    .miss_valid  (miss_valid[2]),
    .miss_ready  (miss_ready[2]),
    .miss_addr   (miss_addr[2]),
    .miss_row    (miss_row[2]),
    .miss_column (miss_column[2]),
    .fill_valid  (fill_valid[2]),
    .fill_addr   (fill_addr),
    .fill_row    (fill_row),
    .fill_column (fill_column),
    .fill_data   (fill_data),
    .fill_error  (fill_error),
    .invalidate  (invalidate),
    .idle        (lane_idle[2]),
    .win_valid   (lane_win_valid[2]),
    .win_ready   (win2_ready),
    .win_data    (win2_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (unused_lane_scan_out[2])
  );
  rfs_lane u_lane3 (
    .clk         (clk),
    .rst_n       (lane_reset_n[3]),
    .job_valid   (lane_job_valid[3]),
    .job_ready   (lane_job_ready[3]),
    .job_data    (offer_job),
    .miss_valid  (miss_valid[3]),
    .miss_ready  (miss_ready[3]),
    .miss_addr   (miss_addr[3]),
    .miss_row    (miss_row[3]),
    .miss_column (miss_column[3]),
    .fill_valid  (fill_valid[3]),
    .fill_addr   (fill_addr),
    .fill_row    (fill_row),
    .fill_column (fill_column),
    .fill_data   (fill_data),
    .fill_error  (fill_error),
    .invalidate  (invalidate),
    .idle        (lane_idle[3]),
    .win_valid   (lane_win_valid[3]),
    .win_ready   (win3_ready),
    .win_data    (win3_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (unused_lane_scan_out[3])
  );

  // L2
  rfs_l2 u_l2 (
    .clk           (clk),
    .rst_n         (l2_reset_n),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_addr     (miss_addr),
    .miss_row      (miss_row),
    .miss_column   (miss_column),
    .fill_valid    (fill_valid),
    .fill_addr     (fill_addr),
    .fill_row      (fill_row),
    .fill_column   (fill_column),
    .fill_data     (fill_data),
    .fill_error    (fill_error),
    .m_axi_arvalid (l2_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (l2_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .invalidate    (invalidate),
    .idle          (l2_idle),
    .error_valid   (error_valid),
    .error_addr    (error_tile),
    .scan_en       (scan_en),
    .lookup_event  (lookup_event)
  );

  // AR EVENT
  // The handshake is taken at the ports, after the reset gating, and registered beside the
  // AR register on the L2's reset.
  always_ff @(posedge clk) begin
    if (!l2_reset_n) begin
      miss_event <= 1'b0;
    end else begin
      miss_event <= m_axi_arvalid & m_axi_arready;
    end
  end

  // SCAN
  // Chains 16 to 20 belong to the top and are stitched after synthesis.
  logic [4:0] unused_top_scan_in;

  assign unused_top_scan_in = scan_in[20:16];
  assign scan_out           = '0;

endmodule
