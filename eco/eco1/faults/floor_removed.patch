# ----------------------------------------------------------------------------
# floor_removed.patch    Deliberate test bug in the MAD floor
# ----------------------------------------------------------------------------

# The sample rule loses its MAD floor and flags as at release 1.1.
# Applied to the patched copy by make eco1-fault FAULT=floor_removed.

--- a/rtl/rfi_threshold.sv
+++ b/rtl/rfi_threshold.sv
@@ -41,7 +41,7 @@
   // Threshold product (cycle 7)
   always_ff @(posedge clk) begin
     deviation_q[3] <= deviation_q[2];
-    product_q      <= sample_k * mad_floor;
+    product_q      <= sample_k * mad;
   end
 
   // Compare at the 4.4 scale of k_sample
