diff --git a/rtl/top/rfs_job_queue.sv b/rtl/top/rfs_job_queue.sv
index 17b6853..950f04e 100644
--- a/rtl/top/rfs_job_queue.sv
+++ b/rtl/top/rfs_job_queue.sv
@@ -46,7 +46,11 @@ module rfs_job_queue
   output lane_job_t          head_job,
   output logic               head_ready,
   input  logic               pop,
-  output logic               empty
+  output logic               empty,
+
+  // EVENTS
+  output logic               job_event,
+  output logic               invalid_event
 );
 
   // CREDITS
@@ -288,4 +292,16 @@ module rfs_job_queue
 
   assign head_ready = done[head];
 
+  // EVENTS
+  // The setup gives one result a job, so a rejected job is counted once.
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      job_event     <= 1'b0;
+      invalid_event <= 1'b0;
+    end else begin
+      job_event     <= job_accept;
+      invalid_event <= result_valid & result_invalid;
+    end
+  end
+
 endmodule
diff --git a/rtl/top/rfs_l2.sv b/rtl/top/rfs_l2.sv
index 822fe06..cf71e02 100644
--- a/rtl/top/rfs_l2.sv
+++ b/rtl/top/rfs_l2.sv
@@ -40,7 +40,10 @@ module rfs_l2
   output logic             idle,
   output logic             error_valid,
   output logic [33:0]      error_addr,
-  input  logic             scan_en
+  input  logic             scan_en,
+
+  // EVENTS
+  output logic             lookup_event
 );
 
   localparam int Entries = 64;
@@ -259,6 +262,15 @@ module rfs_l2
   assign admit = free_count > 7'(lookups_ahead);
   assign lane_grant = !beat_valid & admit & (|port_valid);
 
+  // LOOKUP EVENT
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      lookup_event <= 1'b0;
+    end else begin
+      lookup_event <= lane_grant;
+    end
+  end
+
   // R1 REQUEST REGISTER
   operation_t r1_next;
 
diff --git a/rtl/top/rfs_regs.sv b/rtl/top/rfs_regs.sv
index 55b12af..5270fad 100644
--- a/rtl/top/rfs_regs.sv
+++ b/rtl/top/rfs_regs.sv
@@ -28,7 +28,13 @@ module rfs_regs (
   input  logic             draining,
   input  logic             unit_idle,
   input  logic             error_valid,
-  input  logic [33:0]      error_tile
+  input  logic [33:0]      error_tile,
+
+  // EVENTS
+  input  logic             job_event,
+  input  logic             invalid_event,
+  input  logic             lookup_event,
+  input  logic             miss_event
 );
 
   localparam int          Refs    = 7;
@@ -54,6 +60,16 @@ module rfs_regs (
   assign select_ctrl   = control_block && (word == 4'd1);
   assign select_status = control_block && (word == 4'd2);
 
+  logic select_job_count;
+  logic select_invalid_count;
+  logic select_lookup_count;
+  logic select_miss_count;
+
+  assign select_job_count     = control_block && (word == 4'd8);
+  assign select_invalid_count = control_block && (word == 4'd9);
+  assign select_lookup_count  = control_block && (word == 4'd10);
+  assign select_miss_count    = control_block && (word == 4'd11);
+
   // REFERENCE REGISTERS
   logic [5:0][31:0] param         [Refs];
   logic [12:0]      width         [Refs];
@@ -137,6 +153,44 @@ module rfs_regs (
 
   assign invalidate_request = write_enable && select_ctrl && write_data[0];
 
+  // EVENT COUNTERS
+  // A write in the cycle of an event loads the written value and drops that event. Both
+  // branches assign the counter, so synthesis finds no hold path to turn into a clock gate.
+  logic [31:0] job_count;
+  logic [31:0] invalid_count;
+  logic [31:0] lookup_count;
+  logic [31:0] miss_count;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      job_count     <= '0;
+      invalid_count <= '0;
+      lookup_count  <= '0;
+      miss_count    <= '0;
+    end else begin
+      if (write_enable && select_job_count) begin
+        job_count <= write_data;
+      end else begin
+        job_count <= job_count + 32'(job_event);
+      end
+      if (write_enable && select_invalid_count) begin
+        invalid_count <= write_data;
+      end else begin
+        invalid_count <= invalid_count + 32'(invalid_event);
+      end
+      if (write_enable && select_lookup_count) begin
+        lookup_count <= write_data;
+      end else begin
+        lookup_count <= lookup_count + 32'(lookup_event);
+      end
+      if (write_enable && select_miss_count) begin
+        miss_count <= write_data;
+      end else begin
+        miss_count <= miss_count + 32'(miss_event);
+      end
+    end
+  end
+
   // READ MUX
   logic [31:0] ref_word [Refs];
   logic [31:0] ref_read;
@@ -183,6 +237,10 @@ module rfs_regs (
       4'd2:    control_read = {29'b0, unit_idle, axi_error, draining};
       4'd3:    control_read = {error_address[25:0], 6'b0};
       4'd4:    control_read = {24'b0, error_address[33:26]};
+      4'd8:    control_read = job_count;
+      4'd9:    control_read = invalid_count;
+      4'd10:   control_read = lookup_count;
+      4'd11:   control_read = miss_count;
       default: begin
         control_read   = '0;
         control_mapped = 1'b0;
diff --git a/rtl/top/sapajou_rfs.sv b/rtl/top/sapajou_rfs.sv
index d845a5a..140b08a 100644
--- a/rtl/top/sapajou_rfs.sv
+++ b/rtl/top/sapajou_rfs.sv
@@ -130,6 +130,10 @@ module sapajou_rfs
   logic             invalidate;
   logic             error_valid;
   logic [33:0]      error_tile;
+  logic             job_event;
+  logic             invalid_event;
+  logic             lookup_event;
+  logic             miss_event;
 
   rfs_apb_bridge u_bridge (
     .pclk              (pclk),
@@ -175,7 +179,11 @@ module sapajou_rfs
     .draining           (draining),
     .unit_idle          (idle),
     .error_valid        (error_valid),
-    .error_tile         (error_tile)
+    .error_tile         (error_tile),
+    .job_event          (job_event),
+    .invalid_event      (invalid_event),
+    .lookup_event       (lookup_event),
+    .miss_event         (miss_event)
   );
 
   // JOB QUEUE AND WARP SETUP
@@ -237,7 +245,9 @@ module sapajou_rfs
     .head_job          (head_job),
     .head_ready        (head_ready),
     .pop               (pop),
-    .empty             (queue_empty)
+    .empty             (queue_empty),
+    .job_event         (job_event),
+    .invalid_event     (invalid_event)
   );
 
   rfs_warp_shear u_shear (
@@ -448,9 +458,21 @@ module sapajou_rfs
     .idle          (l2_idle),
     .error_valid   (error_valid),
     .error_addr    (error_tile),
-    .scan_en       (scan_en)
+    .scan_en       (scan_en),
+    .lookup_event  (lookup_event)
   );
 
+  // AR EVENT
+  // The handshake is taken at the ports, after the reset gating, and registered beside the
+  // AR register on the L2's reset.
+  always_ff @(posedge clk) begin
+    if (!l2_reset_n) begin
+      miss_event <= 1'b0;
+    end else begin
+      miss_event <= m_axi_arvalid & m_axi_arready;
+    end
+  end
+
   // SCAN
   // Chains 16 to 20 belong to the top and are stitched after synthesis.
   logic [4:0] unused_top_scan_in;
