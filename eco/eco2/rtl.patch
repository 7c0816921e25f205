# ----------------------------------------------------------------------------
# rtl.patch   Register file decisions on reg_clk edges only
# ----------------------------------------------------------------------------

--- a/rtl/reset_status_sync.sv
+++ b/rtl/reset_status_sync.sv
@@ -0,0 +1,32 @@
+// ----------------------------------------------------------------------------
+// reset_status_sync.sv    Reset flag of another domain, synchronized
+// ----------------------------------------------------------------------------
+
+module reset_status_sync (
+  input  logic clk,
+  input  logic rst_n,
+  output logic reset_synced
+);
+
+  logic caught;
+  logic stage1;
+  logic stage2;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      caught <= 1'b0;
+    end else begin
+      caught <= 1'b1;
+    end
+  end
+
+  // The two stages have no reset, so that reset_synced changes only on an
+  // edge of clk, for assertion and release alike
+  always_ff @(posedge clk) begin
+    stage1 <= !caught;
+    stage2 <= stage1;
+  end
+
+  assign reset_synced = stage2;
+
+endmodule
--- a/rtl/rfi_flagger.sv
+++ b/rtl/rfi_flagger.sv
@@ -34,7 +34,7 @@
 
   logic main_rst_n;
   logic port_rst_n;
-  logic main_released;
+  logic main_reset_async;
   logic main_reset;
 
   reset_sync u_main_reset_sync (
@@ -51,16 +51,17 @@
     .rst_sync_n (port_rst_n)
   );
 
-  // STATUS.main_reset rises with rst_n itself, at the instant the clock domain
-  // is reset, so that a snapshot cut short by that reset is never read.
-  reset_sync u_main_status_sync (
-    .clk        (reg_clk),
-    .rst_n      (rst_n),
-    .scan_en    (scan_en),
-    .rst_sync_n (main_released)
+  // The register file takes its decisions on main_reset, which rises one or
+  // two edges of reg_clk after rst_n falls and falls three edges after its
+  // release. main_reset_async is rst_n itself and only clears the first
+  // stage of the acknowledge synchronizer.
+  reset_status_sync u_main_status_sync (
+    .clk          (reg_clk),
+    .rst_n        (rst_n),
+    .reset_synced (main_reset)
   );
 
-  assign main_reset = !main_released;
+  assign main_reset_async = !rst_n;
 
   // ==========================================================================
   // Configuration transfer
@@ -92,6 +93,7 @@
   ) u_register_file (
     .reg_clk              (reg_clk),
     .reg_rst_n            (port_rst_n),
+    .main_reset_async     (main_reset_async),
     .main_reset           (main_reset),
     .reg_req              (reg_req),
     .reg_write            (reg_write),
--- a/rtl/rfi_register_file.sv
+++ b/rtl/rfi_register_file.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic             reg_clk,
   input  logic             reg_rst_n,
+  input  logic             main_reset_async,
   input  logic             main_reset,
   input  logic             reg_req,
   input  logic             reg_write,
@@ -35,12 +36,15 @@
   localparam logic [2:0]  ADDR_COUNTERS  = 3'b001;
   localparam logic [31:0] ID_VALUE       = {24'h524601, 8'(WINDOW_LENGTH)};
 
-  // Acknowledge synchronizer
+  // Acknowledge synchronizer. main_reset_async empties its first stage at
+  // once, so that an acknowledge that rst_n cuts short, which may come with a
+  // snapshot that rst_n cut short, never reaches the access sequence.
   logic acknowledge_synced;
 
-  sync_bit u_acknowledge_sync (
+  sync_bit_clear u_acknowledge_sync (
     .clk      (reg_clk),
     .rst_n    (reg_rst_n),
+    .clear    (main_reset_async),
     .data_in  (transfer_acknowledge),
     .data_out (acknowledge_synced)
   );
@@ -78,7 +82,10 @@
 
   assign channel_free = !transfer_request && !acknowledge_synced;
 
-  // While the clock domain is in reset an access is served with no transfer
+  // While the clock domain is in reset an access is served with no transfer.
+  // Apart from the host port, the decisions read only flip-flops of reg_clk
+  // (main_reset and acknowledge_synced among them), and the snapshot only
+  // after its acknowledge has passed the synchronizer.
   assign serve        = (state == STATE_IDLE) && reg_req && (main_reset || (!stale && channel_free));
   assign start_access = serve && !main_reset && (reg_write ? (select_control || select_k_sample || select_k_channel)
                                                            : (select_status || select_counter));
@@ -198,8 +205,13 @@
           end
         end
 
+        // The fourth code follows only an upset of the state flip-flops.
+        // The sequence recovers to idle with the acknowledge and data low,
+        // and a request still high is then served as a new access.
         default: begin
-          state <= STATE_IDLE;
+          reg_ack   <= 1'b0;
+          reg_rdata <= '0;
+          state     <= STATE_IDLE;
         end
       endcase
     end
--- a/rtl/sync_bit_clear.sv
+++ b/rtl/sync_bit_clear.sv
@@ -0,0 +1,39 @@
+// ----------------------------------------------------------------------------
+// sync_bit_clear.sv    Two-stage synchronizer with a first-stage clear
+// ----------------------------------------------------------------------------
+
+module sync_bit_clear (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic clear,
+  input  logic data_in,
+  output logic data_out
+);
+
+  logic stage1_rst_n;
+  logic stage1;
+  logic stage2;
+
+  // clear empties the first stage at once, and data_out still changes only
+  // on an edge of clk
+  assign stage1_rst_n = rst_n && !clear;
+
+  always_ff @(posedge clk or negedge stage1_rst_n) begin
+    if (!stage1_rst_n) begin
+      stage1 <= 1'b0;
+    end else begin
+      stage1 <= data_in;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      stage2 <= 1'b0;
+    end else begin
+      stage2 <= stage1;
+    end
+  end
+
+  assign data_out = stage2;
+
+endmodule
