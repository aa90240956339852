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
index 55b12af..c0a4452 100644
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
@@ -137,6 +153,59 @@ module rfs_regs (
 
   assign invalidate_request = write_enable && select_ctrl && write_data[0];
 
+  // EVENT COUNTERS
+  // A counter is eight nibbles, each with a flag that it holds 0xF. The carry into a nibble is
+  // the event and the flags below it, so no carry ripples through 32 bits in one cycle. A
+  // write in the cycle of an event loads the written value and drops that event.
+  typedef struct packed {
+    logic [31:0] count;
+    logic [6:0]  full;
+  } counter_t;
+
+  function automatic counter_t counter_next(counter_t current, logic count_event, logic load,
+                                            logic [31:0] data);
+    counter_t   next;
+    logic [7:0] carry;
+
+    carry[0] = count_event;
+    for (int n = 1; n < 8; n++) begin
+      carry[n] = carry[n-1] & current.full[n-1];
+    end
+    for (int n = 0; n < 8; n++) begin
+      next.count[4*n +: 4] = current.count[4*n +: 4] + 4'(carry[n]);
+    end
+    for (int n = 0; n < 7; n++) begin
+      next.full[n] = carry[n] ? (current.count[4*n +: 4] == 4'hE) : (current.count[4*n +: 4] == 4'hF);
+    end
+
+    if (load) begin
+      next.count = data;
+      for (int n = 0; n < 7; n++) begin
+        next.full[n] = data[4*n +: 4] == 4'hF;
+      end
+    end
+    return next;
+  endfunction
+
+  counter_t job_counter;
+  counter_t invalid_counter;
+  counter_t lookup_counter;
+  counter_t miss_counter;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      job_counter     <= '0;
+      invalid_counter <= '0;
+      lookup_counter  <= '0;
+      miss_counter    <= '0;
+    end else begin
+      job_counter     <= counter_next(job_counter, job_event, write_enable && select_job_count, write_data);
+      invalid_counter <= counter_next(invalid_counter, invalid_event, write_enable && select_invalid_count, write_data);
+      lookup_counter  <= counter_next(lookup_counter, lookup_event, write_enable && select_lookup_count, write_data);
+      miss_counter    <= counter_next(miss_counter, miss_event, write_enable && select_miss_count, write_data);
+    end
+  end
+
   // READ MUX
   logic [31:0] ref_word [Refs];
   logic [31:0] ref_read;
@@ -190,18 +259,47 @@ module rfs_regs (
     endcase
   end
 
+  logic [31:0] register_read;
+  logic        register_error;
+
   always_comb begin
-    read_data     = '0;
-    address_error = 1'b1;
+    register_read  = '0;
+    register_error = 1'b1;
     if (control_block) begin
-      read_data     = control_read;
-      address_error = ~control_mapped;
+      register_read  = control_read;
+      register_error = ~control_mapped;
     end else if (ref_block && (word != 4'd15)) begin
-      read_data     = ref_read;
-      address_error = 1'b0;
+      register_read  = ref_read;
+      register_error = 1'b0;
     end
   end
 
+  // COUNTER READ
+  // The counters join the read data behind the register multiplexer, which reads 0 and an
+  // address error at their offsets, so that the change leaves that multiplexer as it was.
+  logic [31:0] counter_read;
+  logic        counter_selected;
+
+  always_comb begin
+    counter_selected = control_block;
+    case (word)
+      4'd8:    counter_read = job_counter.count;
+      4'd9:    counter_read = invalid_counter.count;
+      4'd10:   counter_read = lookup_counter.count;
+      4'd11:   counter_read = miss_counter.count;
+      default: begin
+        counter_read     = '0;
+        counter_selected = 1'b0;
+      end
+    endcase
+    if (!control_block) begin
+      counter_read = '0;
+    end
+  end
+
+  assign read_data     = register_read | counter_read;
+  assign address_error = register_error & ~counter_selected;
+
   // REFERENCE LOOKUP
   // Reference 7 selects nothing and reads as unprogrammed.
   always_comb begin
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
