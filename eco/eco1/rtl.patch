# ----------------------------------------------------------------------------
# rtl.patch   Sample rule with the MAD at least one LSB
# ----------------------------------------------------------------------------

--- a/rtl/rfi_threshold.sv
+++ b/rtl/rfi_threshold.sv
@@ -16,6 +16,7 @@
   localparam int PRODUCT_WIDTH = K_WIDTH + VALUE_WIDTH;
 
   logic [3:0][VALUE_WIDTH-1:0] deviation_q;
+  logic [VALUE_WIDTH-1:0]      mad_floor;
   logic [PRODUCT_WIDTH-1:0]    product_q;
   logic [PRODUCT_WIDTH-1:0]    scaled_deviation;
 
@@ -34,10 +35,13 @@
     deviation_q[2] <= deviation_q[1];
   end
 
+  // A MAD of 0 counts as one LSB
+  assign mad_floor = (mad == '0) ? VALUE_WIDTH'(1) : mad;
+
   // Threshold product (cycle 7)
   always_ff @(posedge clk) begin
     deviation_q[3] <= deviation_q[2];
-    product_q      <= sample_k * mad;
+    product_q      <= sample_k * mad_floor;
   end
 
   // Compare at the 4.4 scale of k_sample
